# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps run midway between the rails. One over a rail of the other net would block that rail's vias to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 30.24 -offset 1.89 -spacing 13.52
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM SUPPLY PINS
# The SRAMs' supplies are upright Metal4 pins, joined where the Metal5 straps cross them.
# No core via is placed inside an SRAM's halo. The placed halo gives the pin side exactly one row, so under a
# row-aligned SRAM its edge lies on the center of the next rail, and that rail would lose its stacks to TopMetal1
# along the SRAM and its channels. The grid's own halo takes half a row on the pin side (left, bottom, right, top).
define_pdn_grid -macro -name sram_south -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -orient R0 -halo {40 1.89 40 40} -grid_over_boundary
add_pdn_connect -grid sram_south -layers {Metal4 Metal5}
define_pdn_grid -macro -name sram_north -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -orient MX -halo {40 3.78 40 1.89} -grid_over_boundary
add_pdn_connect -grid sram_north -layers {Metal4 Metal5}
