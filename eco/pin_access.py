import collections
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
# SPARE GROUPS
spares = [i for i in block.getInsts() if i.getName().startswith("spare_r") and "_tie_" not in i.getName() and not i.getName().endswith("_flop")]
# group bboxes
gb = {}
for i in spares:
    g = "_".join(i.getName().split("_")[:2])
    b = i.getBBox()
    x0, y0, x1, y1 = gb.get(g, (10**9, 10**9, -1, -1))
    gb[g] = (min(x0, b.xMin()), min(y0, b.yMin()), max(x1, b.xMax()), max(y1, b.yMax()))
# METAL2 WIRING NEAR THE GROUPS
B = 5000
bucket = collections.defaultdict(list)
def near(x0, y0, x1, y1):
    for g, (a, b, c, d) in gb.items():
        if x1 > a - 2000 and x0 < c + 2000 and y1 > b - 2000 and y0 < d + 2000:
            return True
    return False
for net in block.getNets():
    w = net.getWire()
    if w is None: continue
    name = net.getName()
    it = odb.dbWirePathItr(); it.begin(w); p = odb.dbWirePath(); s = odb.dbWirePathShape()
    while it.getNextPath(p):
        while it.getNextShape(s):
            sh = s.shape
            rects = []
            if sh.isVia():
                via = sh.getTechVia() or sh.getVia()
                x, y = sh.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer().getName() == "Metal2":
                        rects.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif sh.getTechLayer().getName() == "Metal2":
                rects.append((sh.xMin(), sh.yMin(), sh.xMax(), sh.yMax()))
            for r in rects:
                if not near(*r): continue
                for bx in range(r[0] // B, r[2] // B + 1):
                    for by in range(r[1] // B, r[3] // B + 1):
                        bucket[(bx, by)].append((r, name))
# FREE VIA SITES
# A Via1 site on a pin is free when no Metal2 wire of another net lies within the spacing of its landing.
# The group's own tie nets do not count, since a used spare's tie nets are routed again.
SP = 210  # Metal2 spacing
VIA_HALF = 145  # half of a Via1 landing on Metal2 (0.29 um)
for inst in sorted(spares, key=lambda i: i.getName()):
    g = "_".join(inst.getName().split("_")[:2])
    out = []
    for it in inst.getITerms():
        if it.getSigType() != "SIGNAL": continue
        mt = it.getMTerm()
        rects = []
        for mp in mt.getMPins():
            for box in mp.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "Metal1": continue
                ox, oy = inst.getOrigin()
                o = inst.getOrient()
                sx = -1 if o in ("MY", "R180") else 1
                sy = -1 if o in ("MX", "R180") else 1
                xs = sorted([ox + sx * box.xMin(), ox + sx * box.xMax()]); ys = sorted([oy + sy * box.yMin(), oy + sy * box.yMax()])
                rects.append((xs[0], ys[0], xs[1], ys[1]))
        # candidate via centres on a 0.48 x 0.42 grid inside the pin
        free = 0
        for (x0, y0, x1, y1) in rects:
            for x in range((x0 // 480) * 480, x1 + 1, 480):
                if x - 100 < x0 or x + 100 > x1: continue
                for y in range((y0 // 420) * 420, y1 + 1, 420):
                    if y - 100 < y0 or y + 100 > y1: continue
                    vx0, vy0, vx1, vy1 = x - VIA_HALF - SP, y - VIA_HALF - SP, x + VIA_HALF + SP, y + VIA_HALF + SP
                    blocked = False
                    for (r, name) in bucket.get((x // B, y // B), []) + bucket.get(((x + 1000) // B, y // B), []) + bucket.get(((x - 1000) // B, y // B), []) + bucket.get((x // B, (y + 1000) // B), []) + bucket.get((x // B, (y - 1000) // B), []):
                        if name.startswith(g + "_lo") or name.startswith(g + "_hi"): continue
                        if r[0] < vx1 and r[2] > vx0 and r[1] < vy1 and r[3] > vy0:
                            blocked = True; break
                    if not blocked: free += 1
        out.append(f"{mt.getName()}:{free}")
    print(inst.getName(), inst.getMaster().getName(), " ".join(out))
