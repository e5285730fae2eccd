# CLOCK TRIM
# The clock-tree stage balances the tree on estimated wires, and the routed tree's arrivals differ from them:
# a balance buffer that the estimate needed can leave its sinks the latest once the wires are extracted. On
# extracted wires at the slow corner, a balance or delay buffer on the latest sink's clock path (one that
# drives one cell) is taken out, the one whose removal leaves the smallest spread over all sinks, as long as
# the spread shrinks, until it is within the target. Only buffers are removed, so no cell is placed. The
# buffer's own delay, input to output, is taken off the arrivals of the sinks below it; the nets whose pins
# change are routed again with the ECO's other edits. Widening leaf buffers was tried and left out: the ECO
# times changed nets on placement estimates, and on routed wires the widened buffers came out no earlier.
# Sourced by the post-route ECO with the block and the extracted parasitics loaded.
set trim_target 0.30
if { ![info exists trim_rounds] } {
  set trim_rounds 10
}
set trim_block [ord::get_db_block]

proc trim_arrival { iterm } {
  set pin [sta::find_pin [$iterm getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr { [$path arrival] * 1e9 }]
}

# The flops and SRAM clock pins below a clock cell input, through buffers, inverters and clock gates.
proc trim_sinks_below { iterm } {
  set found {}
  set pending [list $iterm]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $::trim_arrivals $current] } {
      lappend found $current
      continue
    }
    set master [[[$current getInst] getMaster] getName]
    set pin [[$current getMTerm] getName]
    if { !([regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A") && !([string match sg13g2_slgcp_* $master] && $pin eq "CLK") } {
      continue
    }
    set output [[$current getInst] getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend pending $load
      }
    }
  }
  return $found
}

# The clock cell inputs from the clock port down to a sink, root first.
proc trim_clock_path { iterm } {
  set path [list $iterm]
  while { 1 } {
    set driver [[[lindex $path 0] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" } {
      set input [[$driver getInst] findITerm CLK]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set path [linsert $path 0 $input]
  }
  return $path
}

proc trim_extremes { } {
  set earliest ""
  set latest ""
  dict for { iterm arrival } $::trim_arrivals {
    if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival $iterm]
    }
    if { $latest eq "" || $arrival > [lindex $latest 0] } {
      set latest [list $arrival $iterm]
    }
  }
  return [concat $earliest $latest]
}

sta::worst_slack_cmd max
set ::trim_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  dict set ::trim_arrivals [sta::sta_to_db_pin $pin] [expr { [$path arrival] * 1e9 }]
}

set trimmed {}
lassign [trim_extremes] early_time early_sink late_time late_sink
utl::info FLW 986 [format "Clock sinks before the trim: %.3f to %.3f ns, skew %.3f ns (slow corner, extracted wires)." \
  $early_time $late_time [expr { $late_time - $early_time }]]
for { set round 1 } { $round <= $trim_rounds } { incr round } {
  lassign [trim_extremes] early_time early_sink late_time late_sink
  set spread [expr { $late_time - $early_time }]
  if { $spread <= $trim_target } {
    break
  }
  set best ""
  set best_spread [expr { $spread - 0.005 }]
  foreach input [trim_clock_path $late_sink] {
    set cell [$input getInst]
    if { ![regexp {^(delaybuf_|clk_balance_|clk_gated_chain_)} [$cell getName]] || [$cell isDoNotTouch]
         || ![regexp {^sg13g2_buf_} [[$cell getMaster] getName]] } {
      continue
    }
    set output [$cell findITerm X]
    set downstream [$output getNet]
    if { $downstream eq "NULL" || [llength [$downstream getITerms]] != 2 } {
      continue
    }
    set saving [expr { [trim_arrival $output] - [trim_arrival $input] }]
    set below [dict create]
    foreach iterm [trim_sinks_below $input] {
      dict set below $iterm 1
    }
    set low ""
    set high ""
    dict for { iterm arrival } $::trim_arrivals {
      if { [dict exists $below $iterm] } {
        set arrival [expr { $arrival - $saving }]
      }
      if { $low eq "" || $arrival < $low } {
        set low $arrival
      }
      if { $high eq "" || $arrival > $high } {
        set high $arrival
      }
    }
    if { $high - $low < $best_spread } {
      set best [list $cell $input $output $saving [dict keys $below]]
      set best_spread [expr { $high - $low }]
    }
  }
  if { $best eq "" } {
    break
  }
  lassign $best cell input output saving below
  set upstream [$input getNet]
  set downstream [$output getNet]
  foreach load [$downstream getITerms] {
    if { $load ne $output } {
      $load disconnect
      $load connect $upstream
    }
  }
  lappend trimmed [format "%s removed (%.3f ns, %d sinks)" [$cell getName] $saving [llength $below]]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $downstream
  foreach iterm $below {
    dict set ::trim_arrivals $iterm [expr { [dict get $::trim_arrivals $iterm] - $saving }]
  }
}
lassign [trim_extremes] early_time early_sink late_time late_sink
utl::info FLW 987 [format "Clock trim: %d balance buffers removed, sinks %.3f to %.3f ns, skew %.3f ns by the removed\
  delays; earliest %s, latest %s." [llength $trimmed] $early_time $late_time [expr { $late_time - $early_time }] \
  [$early_sink getName] [$late_sink getName]]
foreach entry $trimmed {
  utl::info FLW 988 "Clock trim: $entry."
}
