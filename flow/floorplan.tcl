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

# OUTLINE
# The core is sized from the scan netlist without the synthesis buffers, which placement rebuilds.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set core_area [expr { ($cell_area + $macro_area) / $::env(OUTLINE_UTILIZATION) }]
set core_width [expr { ceil(sqrt($core_area / $::env(OUTLINE_ASPECT)) / $site_width) * $site_width }]
set core_height [expr { ceil($core_width * $::env(OUTLINE_ASPECT) / $row_height) * $row_height }]

# The margin holds the edge pins only, because the grid has no ring. It is a whole number of sites
# across and of rows up, so that rows and tracks stay aligned with the die.
set margin_x [expr { 21 * $site_width }]
set margin_y [expr { 3 * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

utl::info FLW 903 [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um." \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
