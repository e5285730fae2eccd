source scripts/corners.tcl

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

# CELL CHAINS
# Follows each west input through single-load nets to its first flop and adds up the Manhattan steps.
# Antenna diodes are not counted as loads.
proc input_chain {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set length 0.0
  set masters {}
  set net [$bterm getNet]
  while {[llength $masters] < 8} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] next_x next_y
    set next_x [expr {$next_x / 1000.0}]
    set next_y [expr {$next_y / 1000.0}]
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
    lappend masters [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    set net [[lindex $outputs 0] getNet]
  }
  return [list $length $masters]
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

# TABLE
set table [open $::env(WEST_OUT)/west_edge_$corner.txt w]
puts $table "pin                    path_um  hold_ns  delay_cells_ns      cells"
set count 0
set total 0.0
set longest 0.0
set longest_pin ""
set over 0
set misses 0
set worst_without 1e9
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match smp_in_* $name] && ![string match chain_in_* $name]} {
    continue
  }
  lassign [input_chain $bterm] length masters
  lassign {0.0 {}} slack delays
  if {$timing} {
    lassign [delay_cells [get_ports $name]] slack delays
  }
  incr count
  set total [expr {$total + $length}]
  if {$length > $longest} {
    set longest $length
    set longest_pin $name
  }
  if {$length > 200} {
    incr over
  }
  if {[llength $delays] > 0} {
    set without [expr {$slack - [tcl::mathfunc::min {*}$delays]}]
    set worst_without [expr {min($worst_without, $without)}]
    if {$without < 0} {
      incr misses
    }
  }
  puts $table [format "%-20s %9.1f %8.3f  %-16s %s" $name $length $slack [join [lmap d $delays {format %.3f $d}] ,] $masters]
}
close $table

puts [format "WEST %s: %d inputs, pin to first flop %.1f um on average, %.1f um at worst (%s), %d over 200 um" \
  $corner $count [expr {$total / $count}] $longest $longest_pin $over]
if {$timing} {
  puts [format "WEST %s: without the faster delay cell, %d inputs miss hold, worst %.3f ns" $corner $misses $worst_without]
}
