include = ["signoff/usbl.limits.toml", "signoff/usbl.power.toml"]
design = "build/patched/design.json"
# Every time-out is tripled, since the layout checks of a 2.3 mm2 core with 48,000 cells run long.
patience = 3

# The synthesis of the patched RTL copy, and the metal-only change on release 1.1's signed-off database.
[files]
synth = "build/flow/results/ihp-sg13g2/usbl/patched/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/usbl/metal/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/usbl/metal/6_final.gds"

# FROZEN LAYOUT
# Vias are counted on the metal layers that they join, so holding Metal5 also holds every Via4 and TopVia1.
[frozen]
start = "build/flow/results/ihp-sg13g2/usbl/eco/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch changes 50 nets: 15 existing signal nets gain or lose a pin, 16 tie nets lose spare inputs and
# 19 nets are new (eco/spares.csv, eco/rewire.csv).
[[goal]]
figure = "nets_rerouted"
max = 50

# HAND-OFF VIEWS
# Release 1.2's set is kept in views/release_1_2, beside release 1.1's set in views.
[[rebuilt]]
committed = "views/release_1_2/usbl.lef"
built = "build/views_1_2/usbl.lef"

[[rebuilt]]
committed = "views/release_1_2/usbl_*.lib"
built = "build/views_1_2/usbl_*.lib"

[[rebuilt]]
committed = "views/release_1_2/usbl_pins.csv"
built = "build/views_1_2/usbl_pins.csv"

[[rebuilt]]
committed = "views/release_1_2/usbl_spares.csv"
built = "build/views_1_2/usbl_spares.csv"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/usbl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usbl_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL only reserves the ports"
