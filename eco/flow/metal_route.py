import os
import re

import odb
from openroad import Design, Tech

env = os.environ

# SCRATCH DESIGN
# The router is given the patched DEF in a session of its own, since it rips up and reroutes any regular
# net near its work, whatever the wire type. Every net but the changed ones is held as special wiring.
tech = Tech()
for lef in env["METAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["METAL_PATCHED_DEF"])
block = design.getBlock()

with open(env["METAL_CHANGED"]) as stream:
    changed = set(stream.read().split())

# The wire iterator leaves out the router's patches (RECT in the DEF), so they are read from the DEF text.
patches = {}
with open(env["METAL_PATCHED_DEF"]) as stream:
    text = stream.read()
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for entry in section.split(";"):
    lines = entry.strip().splitlines()
    if not lines or not lines[0].startswith("- "):
        continue
    name = lines[0].split()[1]
    for line in lines:
        match = re.search(r"(Metal\d|TopMetal\d) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
        if match:
            layer, x, y, x1, y1, x2, y2 = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

held = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
        for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
            odb.dbSBox_create(special, block.getDataBase().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"METAL held {held} nets as special wiring with {sum(map(len, patches.values()))} patches, {len(changed)} nets to route")

# ROUTING
# Metal2 to Metal4 only, so that Metal5 and the top layers keep release 1.1's masks.
threads = env.get("METAL_THREADS", "8")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal Metal2-Metal4")
design.evalTclString("set_global_routing_layer_adjustment Metal2-Metal4 0.3")
design.evalTclString("global_route -allow_congestion -verbose")

# Antenna ratios of the long new branches are met by jumpers to the next layer up near the gates, never by
# diodes, which would be new cells.
design.evalTclString("repair_antennas -jumper_only -allow_congestion -iterations 5 -ratio_margin 30")
design.evalTclString(f"detailed_route -output_drc {env['METAL_MARKERS']} -droute_end_iter {env.get('METAL_END_ITER', '64')} -verbose 1")
design.evalTclString("check_antennas -report_file " + env["METAL_ANTENNA_REPORT"])

odb.write_db(block.getDataBase(), env["METAL_ROUTED"])
