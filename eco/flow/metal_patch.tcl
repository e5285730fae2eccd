read_db $::env(METAL_BASE)
set block [ord::get_db_block]

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc read_table {path} {
  set stream [open $path]
  set lines [lrange [split [string trim [read $stream]] "\n"] 1 end]
  close $stream
  return $lines
}

# Every net that gains or loses a pin is routed again, and only those.
set changed [dict create]

proc move_pin {inst pin net_name} {
  global block changed
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$block findNet [odb_name $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      error "[$inst getName]/$pin is already on $net_name"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    dict set changed [$old getName] 1
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed [$net getName] 1
}

# SPARE GATES
# Each used spare has every input listed, so that none stays on its tie cell.
set used {}
foreach line [read_table $::env(METAL_SPARES)] {
  lassign [split $line ,] group name cell function pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "spare $name is not a $cell in the database"
  }
  set listed {}
  foreach entry [split $pins ";"] {
    lassign [split $entry =] pin net_name
    move_pin $inst $pin $net_name
    lappend listed $pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $listed} {
      error "input [[$iterm getMTerm] getName] of $name is not in the patch"
    }
  }
  lappend used $inst
}

# EXISTING PINS
foreach line [read_table $::env(METAL_REWIRE)] {
  lassign [split $line ,] name pin net_name
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    error "$name is not a cell of the design's logic"
  }
  move_pin $inst $pin $net_name
}

foreach inst $used {
  $inst setDoNotTouch 1
}

# CONNECTIVITY
# A changed net is driven once and has a load, or it is a tie net that the patch emptied.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  set tie [string match "spare_*_tie_*" [[[lindex [$net getITerms] 0] getInst] getName]]
  if {$drivers != 1 || ($loads == 0 && !$tie)} {
    error "net $name has $drivers drivers and $loads loads after the patch"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set stream [open $::env(METAL_CHANGED) w]
puts $stream [join [lsort [dict keys $changed]] "\n"]
close $stream
utl::info FLW 961 "Patch: [llength $used] spare gates connected, [dict size $changed] nets to route."

write_db $::env(METAL_PATCHED)
write_def $::env(METAL_PATCHED_DEF)
