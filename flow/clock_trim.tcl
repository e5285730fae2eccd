# CLOCK TRIM
# The clock-tree stage balances the tree on estimated wires, and the routed tree's arrivals differ from them:
# a delay buffer that the estimate needed can leave its sinks the latest once the wires are extracted. On
# extracted wires at the slow corner, the latest sink loses the delay buffer nearest to it on its clock path
# (a buffer of the tree's balance or delay chains, which drives one cell) whose sinks all stay at or after
# the earliest sink without it, until the spread is within the target or the latest sink has no such
# buffer. Only buffers are removed, so no cell is placed. The buffer's own delay, input to output, is taken
# off the arrivals of the sinks below it; the nets whose pins change are routed again with the ECO's other
# edits. Sourced by the post-route ECO with the block and the extracted parasitics loaded.
set trim_target 0.30
set trim_rounds 40
set trim_block [ord::get_db_block]
set ::trim_wide_master [[ord::get_db] findMaster sg13g2_buf_16]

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
  if { $late_time - $early_time <= $trim_target } {
    break
  }
  set moved 0
  foreach input [lreverse [trim_clock_path $late_sink]] {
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
    set below [trim_sinks_below $input]
    set low [tcl::mathfunc::min {*}[lmap iterm $below { dict get $::trim_arrivals $iterm }]]
    if { $low - $saving < $early_time } {
      continue
    }
    set upstream [$input getNet]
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
    set moved 1
    break
  }
  # A slow leaf or branch driver: with no delay buffer to take out, the lowest sg13g2_buf_8 or smaller on the
  # latest sink's path becomes an sg13g2_buf_16, unless a sink below it would then come before the earliest.
  # The sinks below are timed again after the swap; the detailed placement of the ECO legalizes the cell.
  if { !$moved } {
    foreach input [lreverse [trim_clock_path $late_sink]] {
      set cell [$input getInst]
      if { [$cell isDoNotTouch] || ![regexp {^sg13g2_buf_(1|2|4|8)$} [[$cell getMaster] getName]] } {
        continue
      }
      set below [trim_sinks_below $input]
      set old_master [$cell getMaster]
      $cell swapMaster $::trim_wide_master
      sta::worst_slack_cmd max
      set arrivals [lmap iterm $below { trim_arrival $iterm }]
      set new_late [trim_arrival $late_sink]
      if { [tcl::mathfunc::min {*}$arrivals] < $early_time || $new_late >= $late_time } {
        $cell swapMaster $old_master
        sta::worst_slack_cmd max
        continue
      }
      foreach iterm $below arrival $arrivals {
        dict set ::trim_arrivals $iterm $arrival
      }
      lappend trimmed [format "%s resized from %s (%.3f ns earlier at %s, %d sinks)" [$cell getName] \
        [$old_master getName] [expr { $late_time - $new_late }] [$late_sink getName] [llength $below]]
      set moved 1
      break
    }
  }
  if { !$moved } {
    break
  }
}
lassign [trim_extremes] early_time early_sink late_time late_sink
utl::info FLW 987 [format "Clock trim: %d buffers removed or widened, sinks %.3f to %.3f ns, skew %.3f ns by the removed\
  delays; earliest %s, latest %s." [llength $trimmed] $early_time $late_time [expr { $late_time - $early_time }] \
  [$early_sink getName] [$late_sink getName]]
foreach entry $trimmed {
  utl::info FLW 988 "Clock trim: $entry."
}
