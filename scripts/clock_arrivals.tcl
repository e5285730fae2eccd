source scripts/corners.tcl

set corner $::env(CORNER)
check_corner $corner
set spef $::env(CLOCK_SPEF_DIR)/usbl_$corner.spef

read_corner_libraries $corner
read_db $::env(CLOCK_ODB)
read_spef $spef
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc constraints/usbl_func.sdc
set_propagated_clock [all_clocks]

# SINKS
# Every flop and SRAM clock pin, at its rising edge with the 5% late derate. The earliest sink is taken
# from the same late arrivals, so that the derate scales both ends of the skew alike. The earliest
# early arrival is reported as well, for the spread with on-chip variation.
sta::worst_slack_cmd max
set earliest {}
set latest {}
set early ""
set count 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$path eq "NULL" || $early_path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {[$path arrival] * 1e9}]
  set early_arrival [expr {[$early_path arrival] * 1e9}]
  if {$early eq "" || $early_arrival < $early} {
    set early $early_arrival
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  incr count
}
if {$count == 0} {
  error "no flop or SRAM clock pin found"
}

set spef_file [open $spef]
set head [read $spef_file 2000]
close $spef_file
set estimated [string match "*ESTIMATED*" $head]
puts [format "ARRIVALS %s %d %.4f %.4f %.4f %d %s %s" $corner $count [lindex $earliest 0] [lindex $latest 0] $early \
  $estimated [lindex $earliest 1] [lindex $latest 1]]
