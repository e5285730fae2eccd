lassign $argv func_file shift_file out_file
if {$out_file eq ""} {
  error "usage: tclsh scripts/model_splice.tcl FUNC_LIB SHIFT_LIB OUT_LIB"
}

# LIBERTY GROUPS
# write_timing_model puts every group opening and every closing brace on a line of its own. Any other
# brace is refused rather than guessed at.
proc read_liberty_file {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  if {![regexp {^/\* (.*) \*/$} [lindex $lines 0] -> note]} {
    error "$file: first line is not the model's comment"
  }

  set pins {}
  set stack {}
  set index 0
  foreach line $lines {
    if {$index == 0} {
      incr index
      continue
    }
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> group name]} {
      lappend stack [list $group [string trim $name {" }] $index]
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      if {[llength $stack] == 0} {
        error "$file:[expr {$index + 1}]: closing brace without a group"
      }
      lassign [lindex $stack end] group name start
      set stack [lrange $stack 0 end-1]
      set owner [lindex [lsearch -inline -index 0 [lreverse $stack] pin] 1]
      if {$group eq "pin"} {
        dict set pins $name start $start
        dict set pins $name end $index
        if {![dict exists $pins $name timings]} {
          dict set pins $name timings {}
        }
      } elseif {$group eq "timing" && $owner ne ""} {
        set body [lrange $lines $start $index]
        set type ""
        set related ""
        regexp {timing_type\s*:\s*(\w+)\s*;} [join $body \n] -> type
        regexp {related_pin\s*:\s*"([^"]+)"\s*;} [join $body \n] -> related
        set timings [expr {[dict exists $pins $owner timings] ? [dict get $pins $owner timings] : {}}]
        dict set pins $owner timings [linsert $timings end [list $type $related $body]]
      }
    } elseif {[string first \{ $line] >= 0 || [string first \} $line] >= 0} {
      error "$file:[expr {$index + 1}]: unparsed line: $line"
    }
    incr index
  }
  if {[llength $stack]} {
    error "$file: [llength $stack] groups left open"
  }
  return [list $note $lines $pins]
}

lassign [read_liberty_file $func_file] func_note func_lines func_pins
lassign [read_liberty_file $shift_file] shift_note shift_lines shift_pins
if {[lsort [dict keys $func_pins]] ne [lsort [dict keys $shift_pins]]} {
  error "$func_file and $shift_file differ in their pins"
}

# SHIFT-ONLY PINS
# A pin takes the shift mode's timing groups only where the func model has none, so every func arc stays as
# written. scan_en must be among them with a setup and a hold arc, because that is what the shift model is for.
set spliced {}
dict for {pin fields} $shift_pins {
  set timings [dict get $fields timings]
  if {[llength $timings] == 0 || [llength [dict get $func_pins $pin timings]]} continue
  foreach timing $timings {
    lassign $timing type related
    if {$type ni {setup_rising hold_rising} || $related ne "clk"} {
      error "$shift_file: pin $pin has a $type arc to '$related', which the derate shift does not cover"
    }
  }
  dict set spliced $pin $timings
}

foreach pin [dict keys $shift_pins] {
  if {[dict exists $spliced $pin]} continue
  foreach timing [dict get $shift_pins $pin timings] {
    if {[dict exists $spliced [lindex $timing 1]]} {
      error "$shift_file: pin $pin has a [lindex $timing 0] arc from [lindex $timing 1], which is not spliced"
    }
  }
}

if {![dict exists $func_pins scan_en]} {
  error "$func_file: no pin scan_en"
}
if {[llength [dict get $func_pins scan_en timings]]} {
  error "$func_file: scan_en already has arcs, so the func mode no longer holds it at 0"
}
if {![dict exists $spliced scan_en]} {
  error "$shift_file: no arc on scan_en, so the shift mode left it untimed"
}
set types [lmap timing [dict get $spliced scan_en] {lindex $timing 0}]
foreach type {setup_rising hold_rising} {
  if {$type ni $types} {
    error "$shift_file: scan_en has no $type arc"
  }
}

# SPLICE
# Each pin's timing groups go in just before the closing brace of its group in the func model.
set inserts {}
dict for {pin timings} $spliced {
  set lines {}
  foreach timing $timings {
    lappend lines {*}[lindex $timing 2]
  }
  dict set inserts [dict get $func_pins $pin end] $lines
}
set edited {}
set index 0
foreach line $func_lines {
  if {$index > 0} {
    if {[dict exists $inserts $index]} {
      lappend edited {*}[dict get $inserts $index]
    }
    lappend edited $line
  }
  incr index
}

if {![regexp {include the block's 5% derates} $shift_note]} {
  error "$shift_file: the comment does not say that the derates are included"
}
set pin_names [lsort -dictionary [dict keys $spliced]]
set header "Func mode (constraints/usbl_func.sdc, scan_en held at 0): every arc but those on [join $pin_names {, }].\
  Shift mode (constraints/usbl_shift.sdc, scan_en free): the setup and hold arcs on [join $pin_names {, }],\
  which the func mode leaves untimed. $func_note The shift mode's constraints include its derates in the same way."

set channel [open $out_file.tmp w]
puts $channel "/* $header */"
puts -nonewline $channel [join $edited \n]
close $channel
file rename -force $out_file.tmp $out_file

proc constraint {body kind} {
  if {[regexp [format {%s_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\)} $kind] [join $body \n] -> value]} {
    return $value
  }
  return none
}
foreach pin $pin_names {
  set figures {}
  foreach timing [dict get $spliced $pin] {
    lassign $timing type related body
    lappend figures "$type [constraint $body rise]/[constraint $body fall]"
  }
  puts "LIBERTY [file tail $out_file]: $pin from shift mode, [join $figures {, }] ns (rise/fall)"
}
puts "LIBERTY [file tail $out_file]: [llength $pin_names] pins from shift mode, other arcs from func mode"
