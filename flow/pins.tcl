set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ports_in_order { groups } {
  set names {}
  foreach group $groups {
    set bits {}
    foreach port [get_ports -quiet $group] {
      set name [get_full_name $port]
      if { [regexp {^([^\[]+)\[(\d+)\]$} $name -> base index] } {
        if { $base eq $group } {
          lappend bits [list $index $name]
        }
      } elseif { $name eq $group } {
        lappend bits [list 0 $name]
      }
    }
    if { ![llength $bits] } {
      utl::error FLW 921 "No port matches $group."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc history_bank { index } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "g_history\\\\?\\\[$index\\\\?\\\]" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 922 "History SRAM $index not found."
}

# WEST AND EAST EDGES
# Each west pin has its east twin at the same height, so that abutted instances connect pin for pin.
# The band sits between H4 and H1, where no SRAM blocks Metal1 to Metal4 across the die.
set west [ports_in_order {smp_in_valid smp_in_data chain_in_data chain_in_valid chain_in_last}]
set east [ports_in_order {smp_out_valid smp_out_data chain_out_data chain_out_valid chain_out_last}]
if { [llength $west] != [llength $east] } {
  utl::error FLW 923 "West and east edges differ: [llength $west] and [llength $east] pins."
}

set track [expr { round(0.42 * $dbu) }]
set pitch [expr { 2 * $track }]              ;# one pin every second Metal3 track
set band_center [expr { ([[[history_bank 4] getBBox] yMax] + [[[history_bank 1] getBBox] yMin]) / 2 }]
set band_bottom [expr { ($band_center - ([llength $west] - 1) * $pitch / 2) / $track * $track }]
set west_x [expr { double([$die xMin]) / $dbu }]
set east_x [expr { double([$die xMax]) / $dbu }]

foreach west_pin $west east_pin $east {
  set y [expr { double($band_bottom) / $dbu }]
  place_pin -pin_name $west_pin -layer Metal3 -location [list $west_x $y] -force_to_die_boundary
  place_pin -pin_name $east_pin -layer Metal3 -location [list $east_x $y] -force_to_die_boundary
  incr band_bottom $pitch
}

# SOUTH EDGE
# The clock pin takes the southwest corner under the chip's clock spine, and the test pins follow it eastwards.
set south [ports_in_order {rst_n scan_en scan_in scan_out inst_id bist_en bist_sel bist_addr bist_write bist_read bist_wdata bist_rdata}]
set south_y [expr { double([$die yMin]) / $dbu }]
set x [expr { double([$core xMin]) / $dbu + 4.8 }]
place_pin -pin_name clk -layer Metal2 -location [list $x $south_y] -force_to_die_boundary

set x [expr { $x + 14.4 }]
foreach pin $south {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $south_y] -force_to_die_boundary
  set x [expr { $x + 6 * 0.48 }]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 924 "Pins left unplaced: $unplaced"
}
