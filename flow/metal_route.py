import os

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
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"METAL held {held} nets as special wiring, {len(changed)} nets to route")

# ROUTING
# Metal2 to Metal4 only, so that Metal5 and the top layers keep release 1.1's masks.
threads = env.get("METAL_THREADS", "8")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal Metal2-Metal4")
design.evalTclString("set_global_routing_layer_adjustment Metal2-Metal4 0.3")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(f"detailed_route -output_drc {env['METAL_MARKERS']} -droute_end_iter {env.get('METAL_END_ITER', '64')} -verbose 1")
design.evalTclString("check_antennas -report_file " + env["METAL_ANTENNA_REPORT"])

odb.write_db(block.getDataBase(), env["METAL_ROUTED"])
