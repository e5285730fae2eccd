# PORT BUFFERS
# The ports are buffered here rather than by the flow, so that the buffers are placed with the edge cells
# before global placement.
buffer_ports

# WEST INPUT DELAY CELLS
# A west input's hold delay comes from delay cells beside its pin: the neighbour's east registers launch
# 0.2 ns before the mean clock arrival at the earliest (constraints, port budgets). Two delay cells go in
# between each west port buffer and its logic here, so that they are placed with the port buffer and its
# register, and the clock-tree stage adds a third where the built tree leaves less than the hold margin
# (cts_repair.tcl). They are dont_touch, so that repair neither removes nor resizes them.
# The cells are made in the database, which the timer follows, with a name from the port's index in the
# block's port list.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set west_delay_cells 0
set delay_cells {}
set port_index 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  incr port_index
  if { ![string match smp_in_* $name] && ![string match chain_in_* $name] } {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 } {
    utl::error FLW 801 "West input $name has [llength $iterms] loads, not one port buffer."
  }
  set buffer [[lindex $iterms 0] getInst]
  set net [[$buffer findITerm X] getNet]
  lassign [$buffer getLocation] x y
  foreach suffix { a b } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set delay [odb::dbInst_create $block $delay_master west_delay_${port_index}_$suffix]
    set delay_net [odb::dbNet_create $block west_delay_net_${port_index}_$suffix]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delay_net
    }
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delay_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend delay_cells $delay
    set net $delay_net
    incr west_delay_cells
  }
}

# EAST OUTPUT DELAY CELLS
# An east output's register must hold its data 0.2 ns past the mean clock arrival for the neighbour's west
# registers. One delay cell goes in between each east register and its port buffer, placed with them, and
# the clock-tree stage adds a second one where the built tree leaves less than the hold margin.
set east_delay_cells 0
set port_index 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  incr port_index
  if { ![string match smp_out_* $name] && ![string match chain_out_* $name] } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 803 "East output $name has no driver."
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set delay [odb::dbInst_create $block $delay_master east_delay_${port_index}_a]
  set delay_net [odb::dbNet_create $block east_delay_net_${port_index}_a]
  $input disconnect
  $input connect $delay_net
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  lappend delay_cells $delay
  incr east_delay_cells
}
# The supply pins are connected first: global_connect skips dont_touch cells.
global_connect
foreach delay $delay_cells {
  $delay setDoNotTouch 1
}
utl::info FLW 802 "Delay cells: $west_delay_cells behind the west port buffers, $east_delay_cells in front of the east ones."

source [file join [file dirname [info script]] edge_cells.tcl]
