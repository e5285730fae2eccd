include = ["signoff/usbl.limits.toml", "signoff/usbl.power.toml"]
design = "build/patched/design.json"
# Every time-out is tripled, since the layout checks of a 2.3 mm2 core with 48,000 cells run long.
patience = 3

# The synthesis of the patched RTL copy, and the metal-only change on release 1.1's signed-off database.
[files]
synth = "build/flow/results/ihp-sg13g2/usbl/patched/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/usbl/metal/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/usbl/metal/6_final.gds"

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
