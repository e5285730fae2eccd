# SCAN CELLS
# The reset retiming flops must follow rst_n during capture, so they keep plain flops and stay out of the chains.
set retime_flops [get_cells u_reset.retime_q*]
if { [llength $retime_flops] != 2 } {
  utl::error FLW 901 "Expected 2 reset retiming flops, found [llength $retime_flops]."
}

# The delayed scan enable keeps the SRAMs disabled in the first cycle after shift, so it must not carry shift data.
set scan_enable_flops [get_cells u_bist.scan_en_q*]
if { [llength $scan_enable_flops] != 1 } {
  utl::error FLW 902 "Expected 1 delayed scan enable flop, found [llength $scan_enable_flops]."
}

set_dont_touch [concat $retime_flops $scan_enable_flops]
scan_replace
unset_dont_touch [concat $retime_flops $scan_enable_flops]

# START UTILIZATION
# The synthesis buffers are removed, because placement rebuilds them. The outline is set in config.mk.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set utilization [expr { 100 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0)) }]
utl::info FLW 903 [format "Cells and macros %.0f um2, %.1f%% of the frozen core (sized at 53%%)." $cell_area $utilization]
