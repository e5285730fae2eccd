source scripts/corners.tcl

set corner $::env(CORNER)
check_corner $corner
set run $::env(PAIR_RUN)
set mode [expr {[info exists ::env(PAIR_MODE)] ? $::env(PAIR_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "unknown mode '$mode', expected func or shift"
}
set views $::env(VIEWS_OUT)
set work $::env(PAIR_OUT)
source $views/layout.tcl

# DESIGN
if {$run eq "model"} {
  read_liberty $::env(PAIR_LIBERTY)
  if {$mode eq "shift"} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  }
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
  read_spef $work/${corner}_[expr {$mode eq "shift" ? "shift_" : ""}][expr {$run eq "skew" ? "boundary_skew" : "boundary"}].spef
  report_parasitic_annotation
}

# CLOCK
set period [expr {$mode eq "shift" ? 40.0 : 8.333}]
if {$run eq "skew"} {
  create_clock -name clk -period $period [get_ports {clk clk_east}]
} else {
  create_clock -name clk -period $period [get_ports clk]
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
# In shift the scan inputs are top ports shared by both instances. Their budgets count from the mean clock
# arrival at the registers, which the flat run measures and the model and skew runs take over, so that
# every run puts the inputs at the same time. The skew runs leave them there, since the source latency of
# clk_east is kept out of their launch. Both instances share one driver of the block's own cell.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  if {$run eq "flat"} {
    source /opt/signoff/sdc.tcl
    set arrival [mean_clock_arrival clk]
    set arrival_file [open $work/${corner}_shift_latency.txt w]
    puts $arrival_file $arrival
    close $arrival_file
  } else {
    set arrival $::env(PAIR_LATENCY)
  }
  puts "ARRIVAL $arrival"
  set scan_ports [get_ports {scan_en scan_in*}]
  set_driving_cell -lib_cell sg13g2_buf_4 $scan_ports
  set_input_delay -clock clk -source_latency_included -max [expr {$arrival + 4.2}] $scan_ports
  set_input_delay -clock clk -source_latency_included -min [expr {$arrival + 0.0}] $scan_ports
}

# BOUNDARY PATHS
# One path comes back for each path group, and scan_en reaches both register and asynchronous pins.
proc worst_path {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {none none}
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  return [list [format %.4f [get_property $end slack]] [get_full_name [get_property $end endpoint]]]
}

proc time_boundary {file label} {
  global mode
  if {$mode eq "func"} {
    set pins [get_pins {u_east/smp_in_* u_east/chain_in_*}]
  } else {
    set pins [get_pins {u_west/scan_en u_west/scan_in* u_east/scan_en u_east/scan_in*}]
  }
  set count 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$mode eq "func"} {
      set name [string range $name 7 end]
    }
    lassign [worst_path $pin max] setup setup_end
    lassign [worst_path $pin min] hold hold_end
    puts $file "$label $name $setup $hold $setup_end $hold_end"
    incr count
  }
  puts "BOUNDARY $label: $count pins"
}

set result [open $work/${corner}_[expr {$mode eq "shift" ? "shift_" : ""}]$run.txt w]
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
