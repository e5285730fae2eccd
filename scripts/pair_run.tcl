source scripts/corners.tcl

set corner $::env(CORNER)
check_corner $corner
set run $::env(PAIR_RUN)
set views $::env(VIEWS_OUT)
set work $::env(PAIR_OUT)
source $views/layout.tcl

# DESIGN
if {$run eq "model"} {
  read_liberty $::env(PAIR_LIBERTY)
} else {
  read_corner_libraries $corner
  read_verilog $views/usbl.v
}
read_verilog $work/usbl_pair.v
if {$run eq "skew"} {
  link_design usbl_pair_skew
} else {
  link_design usbl_pair
}

if {$run ne "model"} {
  foreach instance {u_west u_east} {
    read_spef -path $instance $views/usbl_$corner.spef
  }
  read_spef $work/${corner}_[expr {$run eq "skew" ? "boundary_skew" : "boundary"}].spef
  report_parasitic_annotation
}

# CLOCK
if {$run eq "skew"} {
  create_clock -name clk -period 8.333 [get_ports {clk clk_east}]
} else {
  create_clock -name clk -period 8.333 [get_ports clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The models carry the insertion delay in their arcs. With an ideal clock the timer would take their
# clock tree path back out, so the model run is always propagated.
if {$run eq "model" || $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
# write_timing_model leaves the derates out, so the models are nominal and take them like any cell.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY PATHS
proc worst_path {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {none none}
  }
  set end [lindex $ends 0]
  return [list [format %.4f [get_property $end slack]] [get_full_name [get_property $end endpoint]]]
}

proc time_boundary {file label} {
  set count 0
  foreach pin [get_pins {u_east/smp_in_* u_east/chain_in_*}] {
    set name [string range [get_full_name $pin] 7 end]
    lassign [worst_path $pin max] setup setup_end
    lassign [worst_path $pin min] hold hold_end
    puts $file "$label $name $setup $hold $setup_end $hold_end"
    incr count
  }
  puts "BOUNDARY $label: $count pins"
}

set result [open $work/${corner}_$run.txt w]
if {$run eq "skew"} {
  # u_east's clock port gets a source latency, first late and then early against u_west's.
  foreach {label latency} [list late $::env(PAIR_SKEW) early -$::env(PAIR_SKEW)] {
    set_clock_latency -source $latency -clock clk [get_ports clk_east]
    time_boundary $result $label
  }
} else {
  time_boundary $result base
}
close $result
