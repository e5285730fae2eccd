set block [ord::get_db_block]
set core [$block getCoreArea]

# ROWS
# The flow sources this file inside a procedure, so the tables that the procedures below share are global.
global rows occupied site_width row_height
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]

proc is_buffer { inst } {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr { $cell != "NULL" && [$cell is_buffer] }]
}

proc is_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm CLK] != "NULL" && [$master findMTerm D] != "NULL" }]
}

proc free_x { intervals x width direction } {
  # First free start at or beyond x, moving east (direction 1) or west (-1).
  set intervals [lsort -integer -index 0 $intervals]
  if { $direction < 0 } {
    set intervals [lreverse $intervals]
  }
  foreach interval $intervals {
    lassign $interval x0 x1
    if { $x < $x1 && $x + $width > $x0 } {
      set x [expr { $direction > 0 ? $x1 : $x0 - $width }]
    }
  }
  return $x
}

proc place_near { inst x y direction } {
  # Puts inst on the free site nearest (x, y) in the rows, packing away from the edge that it faces.
  # x is the cell's west edge when it packs east, and its east edge when it packs west.
  global rows occupied site_width row_height
  set width [[$inst getMaster] getWidth]
  if { $direction < 0 } {
    set x [expr { $x - $width }]
  }
  set best ""
  set best_cost Inf
  foreach entry [lsort -real -index 0 [lmap row $rows { list [expr { abs([lindex $row 0] + $row_height / 2 - $y) }] {*}$row }]] {
    lassign $entry distance row_y row_x0 row_x1 row
    if { $distance >= $best_cost } {
      break
    }
    set start [expr { $row_x0 + round(double($x - $row_x0) / $site_width) * $site_width }]
    set start [expr { max($row_x0, min($start, $row_x1 - $width)) }]
    set intervals [expr { [dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {} }]
    foreach way [expr { $direction == 0 ? "1 -1" : $direction }] {
      set free [free_x $intervals $start $width $way]
      if { $free < $row_x0 || $free + $width > $row_x1 } {
        continue
      }
      set cost [expr { $distance + abs($free - $start) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $free $row_y $row]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 951 "No free site near ($x $y) for [$inst getName]."
  }
  lassign $best free row_y row
  dict lappend occupied $row_y [list $free [expr { $free + $width }]]
  $inst setOrient [$row getOrient]
  $inst setLocation $free $row_y
  $inst setPlacementStatus FIRM
  lappend ::edge_cells [$inst getName]
  return [expr { $direction < 0 ? $free : $free + $width }]
}

proc pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_buffer { bterm } {
  # The buffer that buffer_ports put between the port and the logic, or none.
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if { [llength $cells] == 1 && [is_buffer [lindex $cells 0]] } {
    return [lindex $cells 0]
  }
  return ""
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
}

proc west_cells { buffer } {
  # The delay cells behind a west port buffer, in order, and then the registers that they feed.
  set cells {}
  set inst $buffer
  for { set step 0 } { $step < 8 } { incr step } {
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 && [string match sg13g2_dlygate* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      set inst [[lindex $loads 0] getInst]
      lappend cells $inst
      continue
    }
    foreach iterm $loads {
      if { [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D" } {
        lappend cells [$iterm getInst]
      }
    }
    break
  }
  return $cells
}

proc east_cells { buffer } {
  # The delay cells in front of an east port buffer, from the buffer back, and then the register that
  # drives them.
  set cells {}
  set inst $buffer
  for { set step 0 } { $step < 8 } { incr step } {
    set driver [[input_net $inst] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
      lappend cells $inst
      continue
    }
    if { [is_flop $inst] } {
      lappend cells $inst
    }
    break
  }
  return $cells
}

proc row_center { inst } {
  global row_height
  return [expr { [lindex [$inst getLocation] 1] + $row_height / 2 }]
}

# EDGE CELLS
# Each west input is registered at its pin and each east output leaves a register at its pin. The port
# buffers and those registers are placed there as firm cells ahead of global placement and again ahead of
# legalization, so that the boundary nets stay short and the block's timing views agree with flat timing.
# Left to legalization, they were pushed up to 120 um inwards once repair had filled the band around them.
# Firm cells take no new buffer in front of them, so the later stages release them.
# A west input's or east output's port buffer, its delay cells and its register are placed in a row as one
# group, from the lowest pin up, each group on the free sites nearest its pin, so that the path between pin
# and register stays short.
set ::edge_cells {}
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set west 0
set east 0
set south 0
set west_cells 0
set west_ports {}
set east_ports {}
set east_cells 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set buffer [port_buffer $bterm]
  if { $buffer eq "" } {
    continue
  }
  lassign [pin_center $bterm] pin_x pin_y
  if { [string match smp_in_* $name] || [string match chain_in_* $name] } {
    lappend west_ports [list $pin_y $buffer]
  } elseif { [string match smp_out_* $name] || [string match chain_out_* $name] } {
    lappend east_ports [list $pin_y $buffer]
  } else {
    place_near $buffer [expr { $pin_x - [[$buffer getMaster] getWidth] / 2 }] $core_y0 0
    incr south
  }
}
foreach port [lsort -integer -index 0 $east_ports] {
  lassign $port pin_y buffer
  set x [place_near $buffer $core_x1 $pin_y -1]
  set y [row_center $buffer]
  foreach inst [east_cells $buffer] {
    set x [place_near $inst $x $y -1]
    set y [row_center $inst]
    incr east_cells
  }
  incr east
}
foreach port [lsort -integer -index 0 $west_ports] {
  lassign $port pin_y buffer
  set x [place_near $buffer $core_x0 $pin_y 1]
  set y [row_center $buffer]
  foreach inst [west_cells $buffer] {
    set x [place_near $inst $x $y 1]
    set y [row_center $inst]
    incr west_cells
  }
  incr west
}
utl::info FLW 952 "Edge cells held at their pins: [llength $::edge_cells] ($west west, $east east and $south south port buffers,\
  $west_cells west and $east_cells east delay cells and registers)."
