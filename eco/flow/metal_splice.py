import os

import odb

env = os.environ

patched = odb.dbDatabase.create()
odb.read_db(patched, env["METAL_PATCHED"])
routed = odb.dbDatabase.create()
odb.read_db(routed, env["METAL_ROUTED"])
block = patched.getChip().getBlock()
source = routed.getChip().getBlock()
tech = patched.getTech()

with open(env["METAL_CHANGED"]) as stream:
    changed = stream.read().split()


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append((via.getName(), *shape.getViaXY()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


# SPLICE
# The changed nets' wiring is appended from the scratch design, whose technology is read from the same
# LEF, and each copy is held to the scratch design's shapes by layer and via name.
copied = 0
for name in changed:
    wire = source.findNet(name).getWire() if source.findNet(name) else None
    net = block.findNet(name)
    if net.getWire() is not None:
        raise SystemExit(f"{name} still has wires in the patched database")
    if wire is None:
        if len(net.getITerms()) > 1:
            raise SystemExit(f"{name} was not routed")
        continue
    if net.getNonDefaultRule() is not None:
        raise SystemExit(f"{name} has a non-default rule")
    target = odb.dbWire_create(net)
    target.append(wire)
    if shapes(target) != shapes(wire):
        raise SystemExit(f"{name} differs from the scratch design after the copy")
    copied += 1

print(f"METAL spliced the wiring of {copied} nets")

# RECORD
# Every other net keeps release 1.1's wire encoding exactly. The shapes of the changed nets are counted
# on each layer, before and after, since each layer that changes is a mask.
start = odb.dbDatabase.create()
odb.read_db(start, env["METAL_BASE"])
base = start.getChip().getBlock()


def encoding(wire):
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


compared = 0
differ = []
for net in base.getNets():
    if net.getName() in changed:
        continue
    compared += 1
    if encoding(net.getWire()) != encoding(block.findNet(net.getName()).getWire()):
        differ.append(net.getName())
print(f"METAL other nets: {compared} compared, {len(differ)} with other wiring {' '.join(differ[:10])}")


def layer_counts(design, names):
    counts = {}
    for name in names:
        net = design.findNet(name)
        wire = net.getWire() if net else None
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = [box.getTechLayer().getName() for box in via.getBoxes()]
                    key = next(name for name in layers if name.startswith(("Via", "TopVia", "Cont")))
                else:
                    key = shape.getTechLayer().getName()
                counts[key] = counts.get(key, 0) + 1
    return counts


before = layer_counts(base, changed)
after = layer_counts(block, changed)
for layer in sorted(set(before) | set(after)):
    print(f"METAL layer {layer}: {before.get(layer, 0)} shapes of the changed nets before, {after.get(layer, 0)} after")
if differ:
    raise SystemExit("nets outside the patch were rerouted")
odb.write_db(patched, env["METAL_FINAL"])
