source scripts/corners.tcl

# ECO PATH TIMING
# For one corner and mode: the worst setup and hold slack of the paths that release 1.2 changes or loads,
# each group on one line. Slack figures are extracted, from the per-corner SPEF of the database.
set corner $::env(CORNER)
set mode $::env(MODE)
check_corner $corner
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
if {[clock_tree_sinks $block] > 8} {
  error "no clock tree in $::env(ECO_ODB)"
}
set ::clock_tree_built 1
read_corner_libraries $corner
read_spef $::env(ECO_SPEF)
read_sdc constraints/usbl_$mode.sdc

# PATH GROUPS
set read_flops {}
foreach bit {4 12 13 14 15} {
  foreach slot {0 1 2 3} {
    lappend read_flops [get_cells "u_chain.g_response\\\[$slot\\\].data_entry_q\\\[$bit\\\]\$_DFF_P_"]
  }
}
set flag_flops {}
foreach code {0 1 2 3} {
  lappend flag_flops [get_cells "u_detector.window_open\\\[$code\\\]\$_DFFE_PN0P_"]
}
set address_pins [get_pins -of_objects [get_nets reg_addr*] -filter "direction == output"]

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

foreach bit {4 12 13 14 15} {
  set pins {}
  foreach slot {0 1 2 3} {
    lappend pins [get_pins "u_chain.g_response\\\[$slot\\\].data_entry_q\\\[$bit\\\]\$_DFF_P_/D"]
  }
  puts "ECO_TIMING $corner $mode read_bit_$bit setup [worst max -to $pins] hold [worst min -to $pins]"
}
foreach code {0 1 2 3} {
  set flop [lindex $flag_flops $code]
  puts "ECO_TIMING $corner $mode window_$code setup [worst max -from $flop] hold [worst min -from $flop]"
}

foreach {name selection} [list \
  read_data [list -to [get_pins -of_objects $read_flops -filter "name == D"]] \
  flags [list -from $flag_flops] \
  address [list -through $address_pins -to [get_pins -of_objects $read_flops -filter "name == D"]]] {
  puts "ECO_TIMING $corner $mode $name setup [worst max {*}$selection] hold [worst min {*}$selection]"
}
