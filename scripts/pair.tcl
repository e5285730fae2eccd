source scripts/corners.tcl

set views $::env(VIEWS_OUT)
set work $::env(PAIR_OUT)
file mkdir $work
set corners [expr {[info exists ::env(PAIR_CORNERS)] ? $::env(PAIR_CORNERS) : $corner_names}]
set skew [expr {[info exists ::env(PAIR_SKEW)] ? $::env(PAIR_SKEW) : 0.2}]
set limit 0.25
set failures {}
if {[llength $corners] == 0} {
  lappend failures "no corner to time"
}

# TOP NETLIST
# u_west (inst_id 0) and u_east (inst_id 1) abut east to west. The east outputs of u_west drive the west
# inputs of u_east on nets named link_<u_east pin>. Other inputs are shared top ports.
set netlist [open $views/usbl.v]
set text [read $netlist]
close $netlist
set ports {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  lappend ports [list $direction [string trim $range] $name]
}
if {[llength $ports] == 0} {
  error "no ports found in $views/usbl.v"
}

set links {}
set scan_nets {}
set top_ports {}
set declarations {}
set west_connections {}
set east_connections {}
foreach port $ports {
  lassign $port direction range name
  if {$name eq "inst_id"} {
    lappend west_connections ".inst_id(2'b00)"
    lappend east_connections ".inst_id(2'b01)"
  } elseif {[regexp {^(smp|chain)_in_(\w+)$} $name -> bus field]} {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend links ${bus}_out_$field\[$bit\] $name\[$bit\]
      }
    } else {
      lappend links ${bus}_out_$field $name
    }
    lappend top_ports $name
    lappend declarations "  input $range $name;"
    lappend declarations "  wire $range link_$name;"
    lappend west_connections ".$name\($name\)"
    lappend east_connections ".$name\(link_$name\)"
  } elseif {[regexp {^(smp|chain)_out_(\w+)$} $name -> bus field]} {
    lappend top_ports $name
    lappend declarations "  output $range $name;"
    lappend west_connections ".$name\(link_${bus}_in_$field\)"
    lappend east_connections ".$name\($name\)"
  } elseif {$direction eq "input"} {
    if {$name in {scan_en scan_in}} {
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend scan_nets $name\[$bit\]
        }
      } else {
        lappend scan_nets $name
      }
    }
    lappend top_ports $name
    lappend declarations "  input $range $name;"
    lappend west_connections ".$name\($name\)"
    lappend east_connections ".$name\($name\)"
  } else {
    lappend top_ports west_$name east_$name
    lappend declarations "  output $range west_$name;" "  output $range east_$name;"
    lappend west_connections ".$name\(west_$name\)"
    lappend east_connections ".$name\(east_$name\)"
  }
}
# usbl_pair_skew gives u_east a clock port of its own, clk_east, for the neighbour skew runs.
set top [open $work/usbl_pair.v w]
puts $top "module usbl_pair ([join $top_ports {, }]);"
puts $top [join $declarations \n]
puts $top "  usbl u_west ([join $west_connections {, }]);"
puts $top "  usbl u_east ([join $east_connections {, }]);"
puts $top "endmodule\n"
puts $top "module usbl_pair_skew (clk_east, [join $top_ports {, }]);"
puts $top "  input clk_east;"
puts $top [join $declarations \n]
puts $top "  usbl u_west ([join $west_connections {, }]);"
puts $top "  usbl u_east ([string map {.clk(clk) .clk(clk_east)} [join $east_connections {, }]]);"
puts $top "endmodule"
close $top

# BOUNDARY PARASITICS
# read_spef -path keeps only the half of a boundary net that holds its driver, and drops the clock pin's
# net. Those nets are written again as top-level nets, with both halves joined where the pins abut, and
# read after the instances' files. A top port is its own junction.
proc read_port_nets {spef ports} {
  set wanted {}
  foreach port $ports {
    dict set wanted $port 1
  }
  set channel [open $spef]
  set header {}
  set names {}
  set totals {}
  set net ""
  set section header
  foreach line [split [read $channel] \n] {
    if {[regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)\M} $line -> keyword]} {
      set section $keyword
    }
    if {$section eq "header"} {
      lappend header $line
    } elseif {$section eq "NAME_MAP" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      dict set names *$index $name
    } elseif {$section eq "D_NET"} {
      if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> token total]} {
        set net [string map {\\ {}} [resolve $token $names]]
        if {[dict exists $wanted $net]} {
          dict set totals $net $total
          set lines($net) {}
        }
      } elseif {[dict exists $totals $net]} {
        lappend lines($net) [resolve_line $line $names]
      }
    }
  }
  close $channel

  set nets {}
  foreach port $ports {
    if {![dict exists $totals $port]} {
      error "$spef holds no parasitics for port net $port"
    }
    dict set nets $port [list [dict get $totals $port] $lines($port)]
  }
  return [list $header $nets]
}

proc resolve {token names} {
  if {[regexp {^(\*\d+)(.*)$} $token -> index rest] && [dict exists $names $index]} {
    return [dict get $names $index]$rest
  }
  return $token
}

proc resolve_line {line names} {
  return [join [lmap token [regexp -all -inline {\S+} $line] {resolve $token $names}]]
}

# One half: {instance port offset lines}. Its port node becomes the junction, its own nodes are numbered
# from offset, and its pins take the instance's path. Coupling capacitance is grounded at the own node.
proc join_halves {top junction total halves} {
  set connections {}
  set capacitors {}
  set resistors {}
  foreach half $halves {
    lassign $half instance port offset lines
    set pins {}
    set section ""
    foreach line $lines {
      if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} continue
      set fields [regexp -all -inline {\S+} $line]
      switch $section {
        CONN {
          if {[lindex $fields 0] eq "*I"} {
            lappend pins [lindex $fields 1]
            lappend connections "*I $instance/[lindex $fields 1] [lindex $fields 2]"
          }
        }
        CAP {
          set nodes [lrange $fields 1 end-1]
          set own [lindex $nodes 0]
          foreach node $nodes {
            set bare [string map {\\ {}} $node]
            if {$bare eq $port || [string first $port: $bare] == 0 || $node in $pins} {
              set own $node
            }
          }
          lappend capacitors "[node $own $instance $port $offset $top $junction] [lindex $fields end]"
        }
        RES {
          lassign $fields - first second ohms
          lappend resistors "[node $first $instance $port $offset $top $junction] [node $second $instance $port $offset $top $junction] $ohms"
        }
      }
    }
  }
  set text "*D_NET $top $total\n*CONN\n"
  if {$junction eq $top} {
    append text "*P $top I\n"
  }
  append text [join $connections \n] "\n*CAP\n"
  set index 0
  foreach capacitor $capacitors {
    append text "[incr index] $capacitor\n"
  }
  append text "*RES\n"
  set index 0
  foreach resistor $resistors {
    append text "[incr index] $resistor\n"
  }
  append text "*END\n"
  return $text
}

proc node {name instance port offset top junction} {
  set bare [string map {\\ {}} $name]
  if {$bare eq $port} {
    return $junction
  }
  if {[regexp {^(.*):(\d+)$} $bare -> net index] && $net eq $port} {
    return $top:[expr {$index + $offset}]
  }
  return $instance/$name
}

proc write_boundary_spef {file header nets tops} {
  set channel [open $file w]
  puts $channel [join [string map {{*DESIGN "usbl"} {*DESIGN "usbl_pair"}} $header] \n]
  foreach {top halves} $tops {
    set total 0.0
    set parts {}
    set junction [expr {[string match link_* $top] ? "$top:0" : $top}]
    foreach {instance port offset} $halves {
      lassign [dict get $nets $port] value lines
      set total [expr {$total + $value}]
      lappend parts [list $instance $port $offset $lines]
    }
    puts -nonewline $channel [join_halves $top $junction $total $parts]
  }
  close $channel
}

# The shift runs also join the scan inputs, which both instances share.
if {[llength $scan_nets] == 0} {
  error "no scan_en or scan_in port found in $views/usbl.v"
}
foreach corner $corners {
  check_corner $corner
  set ports [concat clk $links $scan_nets]
  lassign [read_port_nets $views/usbl_$corner.spef $ports] header nets
  set tops [list clk [list u_west clk 1 u_east clk 1000001]]
  set skew_tops [list clk [list u_west clk 1] clk_east [list u_east clk 1]]
  foreach {west east} $links {
    lappend tops link_$east [list u_west $west 1 u_east $east 1000001]
  }
  set scan_tops {}
  foreach net $scan_nets {
    lappend scan_tops $net [list u_west $net 1 u_east $net 1000001]
  }
  write_boundary_spef $work/${corner}_boundary.spef $header $nets $tops
  write_boundary_spef $work/${corner}_boundary_skew.spef $header $nets [concat $skew_tops [lrange $tops 2 end]]
  write_boundary_spef $work/${corner}_shift_boundary.spef $header $nets [concat $tops $scan_tops]
  write_boundary_spef $work/${corner}_shift_boundary_skew.spef $header $nets [concat $skew_tops [lrange $tops 2 end] $scan_tops]
}

# TIMING RUNS
# One corner, one mode and one netlist a session: the models, both netlists flat with their parasitics, and
# the flat netlists again with the neighbour skew. The func runs time the paths across the abutment with
# scan_en at 0. The shift runs time scan_en and scan_in into both instances, the flat one first because it
# measures the clock arrival that places the inputs.
proc run_name {corner mode run} {
  return ${corner}_[expr {$mode eq "shift" ? "shift_" : ""}]$run
}

set ::env(VIEWS_OUT) $views
set ::env(PAIR_OUT) $work
set ::env(PAIR_SKEW) $skew
foreach corner $corners {
  check_corner $corner
  set ::env(CORNER) $corner
  set ::env(PAIR_LIBERTY) $views/usbl_$corner.lib
  file delete $work/${corner}_shift_latency.txt
  foreach {mode run} {func model func flat func skew shift flat shift model shift skew} {
    set name [run_name $corner $mode $run]
    set ::env(PAIR_MODE) $mode
    set ::env(PAIR_RUN) $run
    file delete $work/$name.txt
    if {$mode eq "shift" && $run ne "flat"} {
      if {![file exists $work/${corner}_shift_latency.txt]} {
        lappend failures "$corner shift $run run skipped: the flat run measured no clock arrival"
        continue
      }
      set channel [open $work/${corner}_shift_latency.txt]
      set ::env(PAIR_LATENCY) [string trim [read $channel]]
      close $channel
    }
    set start [clock seconds]
    if {[catch {exec sta -no_init -no_splash -threads 4 -exit scripts/pair_run.tcl >& $work/$name.log} message]} {
      lappend failures "$corner $mode $run run failed: $message (see $work/$name.log)"
    }
    puts "RUN $corner $mode $run: [expr {[clock seconds] - $start}] s, log $work/$name.log"
  }
}

# COMPARISON
proc read_results {file} {
  set found {}
  if {![file exists $file]} {
    return $found
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 6} {
      lassign $line label pin setup hold setup_end hold_end
      dict set found $label $pin [list $setup $hold $setup_end $hold_end]
    }
  }
  close $channel
  return $found
}

proc number {value} {
  return [string is double -strict $value]
}

# func: the u_east end of every link. shift: scan_en and each scan_in bit at both instances.
set expected [dict create func [expr {[llength $links] / 2}] shift [expr {2 * [llength $scan_nets]}]]
set summary {}
foreach mode {func shift} {
  foreach corner $corners {
    set model [read_results $work/[run_name $corner $mode model].txt]
    set flat [dict merge [read_results $work/[run_name $corner $mode flat].txt] [read_results $work/[run_name $corner $mode skew].txt]]
    if {![dict exists $model base] || ![dict exists $flat base] || ![dict exists $flat late] || ![dict exists $flat early]} {
      lappend failures "$corner $mode: no results from one of the runs"
      continue
    }

    set report [open $work/pair_$corner[expr {$mode eq "shift" ? "_shift" : ""}].txt w]
    puts $report [format "%-22s %9s %9s %7s %9s %9s %7s %9s %9s %9s %9s  %s" \
      pin setup_lib setup_flat diff hold_lib hold_flat diff setup_late hold_late setup_early hold_early flat_endpoints]
    set paths 0
    set worst_setup_diff 0.0
    set worst_hold_diff 0.0
    set worst {}
    foreach pin [lsort -dictionary [dict keys [dict get $model base]]] {
      lassign [dict get $model base $pin] setup_model hold_model
      set row [list $setup_model $hold_model]
      foreach label {base late early} {
        if {[dict exists $flat $label $pin]} {
          lassign [dict get $flat $label $pin] setup hold setup_end hold_end
        } else {
          lassign {none none none none} setup hold setup_end hold_end
        }
        lappend row $setup $hold
        if {$label eq "base"} {
          set ends "$setup_end $hold_end"
        }
      }
      lassign $row setup_model hold_model setup_flat hold_flat setup_late hold_late setup_early hold_early
      set numbers 1
      foreach value $row {
        if {![number $value]} {
          set numbers 0
        }
      }
      if {!$numbers} {
        lappend failures "$corner $mode $pin: no path in one of the runs"
        puts $report [format "%-22s %s" $pin "no path: $row"]
        continue
      }
      incr paths

      set setup_diff [expr {$setup_model - $setup_flat}]
      set hold_diff [expr {$hold_model - $hold_flat}]
      set worst_setup_diff [expr {abs($setup_diff) > abs($worst_setup_diff) ? $setup_diff : $worst_setup_diff}]
      set worst_hold_diff [expr {abs($hold_diff) > abs($worst_hold_diff) ? $hold_diff : $worst_hold_diff}]
      foreach {name value} [list setup_flat $setup_flat hold_flat $hold_flat setup_late $setup_late \
                                 hold_late $hold_late setup_early $setup_early hold_early $hold_early] {
        if {![dict exists $worst $name] || $value < [dict get $worst $name]} {
          dict set worst $name $value
        }
      }
      if {abs($setup_diff) > $limit || abs($hold_diff) > $limit} {
        lappend failures [format "%s %s %s: model and flat differ by %.3f ns (setup) and %.3f ns (hold)" $corner $mode $pin $setup_diff $hold_diff]
      }
      # The scan inputs come from the chip to both instances, so the neighbour skew is the chip's scan tree
      # budget, not the block's. The shift runs judge them without it and report the skewed slack only.
      foreach name {setup_flat hold_flat setup_late hold_late setup_early hold_early} value [lrange $row 2 end] {
        if {$mode eq "shift" && $name ni {setup_flat hold_flat}} {
          continue
        }
        if {$value <= 0} {
          lappend failures [format "%s %s %s: flat %s slack %.3f ns" $corner $mode $pin $name $value]
        }
      }
      puts $report [format "%-22s %9.3f %9.3f %7.3f %9.3f %9.3f %7.3f %9.3f %9.3f %9.3f %9.3f  %s" \
        $pin $setup_model $setup_flat $setup_diff $hold_model $hold_flat $hold_diff \
        $setup_late $hold_late $setup_early $hold_early $ends]
    }
    close $report
    if {$paths != [dict get $expected $mode]} {
      lappend failures "$corner $mode: $paths boundary paths timed, expected [dict get $expected $mode]"
    }
    if {$paths == 0} {
      continue
    }
    lappend summary [list $mode $corner $paths $worst_setup_diff $worst_hold_diff {*}[lmap name {setup_flat hold_flat setup_late hold_late setup_early hold_early} {dict get $worst $name}]]
  }
}

# RESULT
source $views/layout.tcl
puts ""
puts "Parasitics: $::parasitics_source"
puts "Clock: [expr {$::clock_tree_built ? "propagated" : "IDEAL (no clock tree)"}]"
puts "Neighbour skew: source latency of +$skew ns (late) and -$skew ns (early) on clk_east, the clock port of u_east"
puts "Limit: |model - flat| <= $limit ns, flat slack > 0, and in func also at both skews"
puts "func: 8.333 ns, scan_en at 0, paths from u_west to u_east"
puts "shift: 40 ns, scan_en free, scan_en and scan_in into both instances at 4.2 ns (max) and 0 ns (min)\
  after the mean clock arrival of the flat run"
foreach corner $corners {
  if {[file exists $work/${corner}_shift_latency.txt]} {
    set channel [open $work/${corner}_shift_latency.txt]
    puts [format "  %s: mean clock arrival %.3f ns" $corner [string trim [read $channel]]]
    close $channel
  }
}
puts ""
puts [format "%-6s %-16s %5s %10s %10s %10s %10s %10s %10s %10s %10s" \
  mode corner paths setup_diff hold_diff setup_flat hold_flat setup_late hold_late setup_early hold_early]
foreach row $summary {
  puts [format "%-6s %-16s %5d %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
puts "Per-pin tables: $work/pair_<corner>.txt (func) and $work/pair_<corner>_shift.txt (shift)"
puts ""
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  if {[llength $failures] > 20} {
    puts "  ... [expr {[llength $failures] - 20}] more"
  }
  puts "PAIR FAIL"
  exit 1
}
puts "PAIR PASS"
