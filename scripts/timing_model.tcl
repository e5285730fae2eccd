source scripts/corners.tcl

set corner $::env(CORNER)
check_corner $corner
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "unknown mode '$mode', expected func or shift"
}
set out $::env(VIEWS_OUT)
source $out/layout.tcl

# One corner a session. With several loaded, every view would take the slow corner's clock to output.
read_corner_libraries $corner
read_db $::env(VIEWS_ODB)
read_spef $out/usbl_$corner.spef
report_parasitic_annotation

# The clock pin's driver stays out, because write_timing_model would count its delay into every arc.
set ::clock_pin_driver 0
read_sdc constraints/usbl_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

file mkdir $out/model
set liberty $out/model/usbl_$corner-$mode.lib
write_timing_model -library_name usbl_$corner -cell_name usbl $liberty.raw

# DERATED CONSTRAINTS
# write_timing_model leaves the derates out. Clock-to-output arcs may stay nominal, because the chip
# derates them like any cell, but a constraint folds the block's own clock and data paths into one
# number. Each input's constraints therefore get the change that the 5% derates make to its worst path.

# find_timing_paths gives one path for each path group (the clock, asynchronous pins, gated clocks), and
# the worst of them sets the arc.
proc worst_end {ends} {
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc input_paths {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        set end [worst_end $ends]
        set start [lindex [get_property $end points] 0]
        dict set found [get_full_name $port] $side [list [get_property $end slack] [get_property $start arrival]]
      }
    }
  }
  return $found
}

set derated [input_paths]
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
}
set nominal [input_paths]

# Setup: constraint = period - uncertainty - input arrival - slack. Hold: input arrival - uncertainty - slack.
set shifts {}
dict for {port sides} $derated {
  dict for {side values} $sides {
    if {![dict exists $nominal $port $side]} continue
    lassign $values slack arrival
    lassign [dict get $nominal $port $side] nominal_slack nominal_arrival
    set sign [expr {$side eq "max" ? -1 : 1}]
    set type [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
    dict set shifts $port $type [expr {$sign * ($arrival - $nominal_arrival) - ($slack - $nominal_slack)}]
    puts [format "DERATE %s %s %.4f ns" $port $type [dict get $shifts $port $type]]
  }
}

set liberty_file [open $liberty.raw]
set lines [split [read $liberty_file] \n]
close $liberty_file
file delete $liberty.raw
set pin ""
set type ""
set largest 0.0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] && [dict exists $shifts $pin $type]} {
    set shift [dict get $shifts $pin $type]
    set largest [expr {max($largest, abs($shift))}]
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
    set line $head$numbers$tail
  }
  lappend edited $line
}

# FLAG ESTIMATES
set notes "Parasitics $::parasitics_source."
if {!$::clock_tree_built} {
  append notes " No clock tree, ideal clock."
}
append notes [format " Constraints include the block's 5%% derates (largest change %.3f ns), clock-to-output arcs are nominal." $largest]
set liberty_file [open $liberty w]
puts $liberty_file "/* $notes */"
puts $liberty_file [join $edited \n]
close $liberty_file
puts "LIBERTY $corner $mode: $notes"
