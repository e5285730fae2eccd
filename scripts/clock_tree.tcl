source scripts/corners.tcl

set insertion_limit 2.7
set skew_limit 0.6
set failures {}

# TREE
read_db $::env(CLOCK_ODB)
set sinks [clock_tree_sinks [ord::get_db_block]]
if {$sinks > 8} {
  puts "CLOCK TREE FAIL: no clock tree, clk drives $sinks pins directly in $::env(CLOCK_ODB)"
  exit 1
}

# ARRIVALS
# One corner a session, as sign-off times them.
set rows {}
foreach corner $corner_names {
  set ::env(CORNER) $corner
  set log $::env(CLOCK_OUT)/clock_$corner.log
  file mkdir [file dirname $log]
  if {[catch {exec openroad -no_init -no_splash -threads 4 -exit scripts/clock_arrivals.tcl >& $log} message]} {
    lappend failures "$corner: session failed, see $log"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^ARRIVALS (\S+) (\d+) (\S+) (\S+) (\S+) (\d) (\S+) (\S+)$} $text -> - count earliest latest early estimated first last]} {
    lappend failures "$corner: no arrivals in $log"
    continue
  }
  lappend rows [list $corner $count $earliest $latest [expr {$latest - $earliest}] [expr {$latest - $early}] $estimated $first $last]
}

# RESULT
puts ""
puts "Database: $::env(CLOCK_ODB)"
puts "Insertion: latest late arrival at the slow corner, limit $insertion_limit ns"
puts "Skew: latest minus earliest late arrival over every flop and SRAM clock pin, limit $skew_limit ns"
puts "With OCV: latest late minus earliest early arrival, not judged"
puts ""
puts [format "%-16s %6s %9s %9s %7s %9s  %s" corner sinks earliest latest skew with_ocv parasitics]
foreach row $rows {
  lassign $row corner count earliest latest skew spread estimated first last
  puts [format "%-16s %6d %9.3f %9.3f %7.3f %9.3f  %s" $corner $count $earliest $latest $skew $spread \
    [expr {$estimated ? "ESTIMATED" : "from SPEF"}]]
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.3f ns over %.1f ns (earliest %s, latest %s)" $corner $skew $skew_limit $first $last]
  }
  if {$corner eq "slow_1p08V_125C" && $latest > $insertion_limit} {
    lappend failures [format "%s: insertion %.3f ns over %.1f ns at %s" $corner $latest $insertion_limit $last]
  }
}
if {[llength $rows] != [llength $corner_names]} {
  lappend failures "only [llength $rows] of [llength $corner_names] corners measured"
}
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "CLOCK TREE FAIL"
  exit 1
}
puts "CLOCK TREE PASS"
