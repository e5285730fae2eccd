source scripts/corners.tcl

# WEST EDGE AND BOUNDARY NETS
# For one corner: the path from each west pin through its port buffer and delay cells to its register, and
# the path from each east register to its pin, with the slews on those boundary nets and the hold slack of
# the west inputs. Fails when a west pin-to-register path reaches 150 um, or, at the slow corner, when a pin
# of a boundary net has a slew of 0.3 ns or more (the plan's budgets for the west edge).
set path_limit 150.0
set slew_limit 0.3

set corner $::env(CORNER)
check_corner $corner
read_db $::env(WEST_ODB)
set block [ord::get_db_block]

# With WEST_TIMING = 0 only the placement is read, so that earlier stages can be compared.
set timing [expr {$::env(WEST_TIMING) != 0}]
if {$timing} {
  if {[clock_tree_sinks $block] > 8} {
    error "no clock tree in $::env(WEST_ODB)"
  }
  set ::clock_tree_built 1
  read_corner_libraries $corner
  read_spef $::env(WEST_SPEF)
  read_sdc constraints/usbl_func.sdc
}
set delay_cell sg13g2_dlygate4sd3_1

proc pin_xy {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc is_diode {iterm} {
  return [string match *antenna* [[[$iterm getInst] getMaster] getName]]
}

# CELL CHAINS
# Follows each west input through single-load nets to its first flop and adds up the Manhattan steps.
# Antenna diodes are not counted as loads. Returns the length, the cells and the nets.
proc input_chain {bterm} {
  lassign [pin_xy $bterm] x y
  set length 0.0
  set masters {}
  set net [$bterm getNet]
  set nets [list $net]
  while {[llength $masters] < 8} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_diode $iterm]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lassign [inst_xy $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
    lappend masters [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    set net [[lindex $outputs 0] getNet]
    lappend nets $net
  }
  return [list $length $masters $nets]
}

# Follows each east output back through its drivers to the register that launches it.
proc output_chain {bterm} {
  lassign [pin_xy $bterm] x y
  set length 0.0
  set masters {}
  set net [$bterm getNet]
  set nets [list $net]
  while {[llength $masters] < 8} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lassign [inst_xy $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
    lappend masters [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
    lappend nets $net
  }
  return [list $length $masters $nets]
}

# Worst slew at this corner over the pins of nets, with the pin.
proc worst_slew {nets} {
  set worst 0.0
  set where ""
  foreach net $nets {
    set pins [get_pins -quiet -of_objects [get_nets [$net getName]]]
    set ports [get_ports -quiet -of_objects [get_nets [$net getName]]]
    foreach pin [concat $pins $ports] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

# HOLD WITHOUT ONE DELAY CELL
# Slack of the worst hold path from the port, and the delay of each delay cell on it.
proc delay_cells {port} {
  set path [lindex [find_timing_paths -from $port -path_delay min] 0]
  set delays {}
  set previous 0.0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^([^/]+)/X$} $pin -> inst] && [get_property [get_cells $inst] ref_name] eq $::delay_cell} {
      lappend delays [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return [list [get_property $path slack] $delays]
}

# TABLES
set table [open $::env(WEST_OUT)/west_edge_$corner.txt w]
puts $table "pin                    path_um  slew_ns  hold_ns  delay_cells_ns      cells"
set count 0
set total 0.0
set longest 0.0
set longest_pin ""
set over 0
set misses 0
set worst_without 1e9
set slew_worst 0.0
set slew_where ""
set slew_over 0
set boundary_nets 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match smp_in_* $name] && ![string match chain_in_* $name]} {
    continue
  }
  lassign [input_chain $bterm] length masters nets
  lassign {0.0 {}} slack delays
  set slew 0.0
  if {$timing} {
    lassign [delay_cells [get_ports $name]] slack delays
    lassign [worst_slew $nets] slew where
    incr boundary_nets [llength $nets]
    if {$slew >= $slew_limit} {
      incr slew_over
    }
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_where $where
    }
  }
  incr count
  set total [expr {$total + $length}]
  if {$length > $longest} {
    set longest $length
    set longest_pin $name
  }
  if {$length >= $path_limit} {
    incr over
  }
  if {[llength $delays] > 0} {
    set without [expr {$slack - [tcl::mathfunc::min {*}$delays]}]
    set worst_without [expr {min($worst_without, $without)}]
    if {$without < 0} {
      incr misses
    }
  }
  puts $table [format "%-20s %9.1f %8.3f %8.3f  %-16s %s" $name $length $slew $slack [join [lmap d $delays {format %.3f $d}] ,] $masters]
}
puts $table ""
puts $table "pin                    path_um  slew_ns  cells (from the pin back to the register)"
set east_count 0
set east_total 0.0
set east_longest 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match smp_out_* $name] && ![string match chain_out_* $name]} {
    continue
  }
  lassign [output_chain $bterm] length masters nets
  set slew 0.0
  if {$timing} {
    lassign [worst_slew $nets] slew where
    incr boundary_nets [llength $nets]
    if {$slew >= $slew_limit} {
      incr slew_over
    }
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_where $where
    }
  }
  incr east_count
  set east_total [expr {$east_total + $length}]
  set east_longest [expr {max($east_longest, $length)}]
  puts $table [format "%-20s %9.1f %8.3f  %s" $name $length $slew $masters]
}
close $table

# VERDICT
set failures {}
puts [format "WEST %s: %d inputs, pin to first flop %.1f um on average, %.1f um at worst (%s), %d at %.0f um or more" \
  $corner $count [expr {$total / $count}] $longest $longest_pin $over $path_limit]
puts [format "WEST %s: %d east outputs, flop to pin %.1f um on average, %.1f um at worst" \
  $corner $east_count [expr {$east_total / $east_count}] $east_longest]
if {$count != 195 || $east_count != 195} {
  lappend failures "expected 195 west inputs and 195 east outputs, found $count and $east_count"
}
if {$over > 0} {
  lappend failures "$over west inputs have a pin-to-register path of $path_limit um or more"
}
if {$timing} {
  puts [format "WEST %s: boundary slew %.3f ns at worst (%s) over %d nets, %d chains at %.1f ns or more" \
    $corner $slew_worst $slew_where $boundary_nets $slew_over $slew_limit]
  puts [format "WEST %s: without the faster delay cell, %d inputs miss hold, worst %.3f ns" $corner $misses $worst_without]
  if {[string match slow_* $corner] && $slew_over > 0} {
    lappend failures "$slew_over boundary chains have a slew of $slew_limit ns or more at $corner"
  }
}
if {[llength $failures]} {
  puts "WEST FAIL $corner: [join $failures {; }]"
  exit 1
}
puts "WEST PASS $corner"
