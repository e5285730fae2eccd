# DECAP CHECK
# Reads a database (DECAP_ODB, by default the signed-off one), counts the decap cells, and fails when their
# capacitance is under the specification's target or when a region of the rows has none. The regions are
# the tiles of a 200 um grid over the core that hold at least 20% of their area in rows. The capacitance
# per cell is derived in the specification (Layout features, decap) from the kit's device figures.
set target_pf 650.0
set tile_um 200.0
set cap_pf { sg13g2_decap_8 0.048 sg13g2_decap_4 0.024 }

read_db $::env(DECAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns [expr { int(ceil([$core dx] / ($tile_um * $dbu))) }]
set lines [expr { int(ceil([$core dy] / ($tile_um * $dbu))) }]

# Leakage of a decap cell at the typical corner, from the kit's Liberty.
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set stream [open $liberty]
set text [read $stream]
close $stream
set leakage_pw {}
foreach cell [dict keys $cap_pf] {
  set start [string first "cell ($cell)" $text]
  if { $start < 0 } {
    set start [string first "cell (\"$cell\")" $text]
  }
  if { $start < 0 || ![regexp {cell_leakage_power : ([0-9.eE+-]+)} [string range $text $start [expr { $start + 5000 }]] -> value] } {
    error "no leakage for $cell in $liberty"
  }
  dict set leakage_pw $cell $value
}

proc tile_of { x y } {
  global core dbu tile_um columns lines
  set column [expr { max(0, min($columns - 1, int(($x - [$core xMin]) / ($tile_um * $dbu)))) }]
  set line [expr { max(0, min($lines - 1, int(($y - [$core yMin]) / ($tile_um * $dbu)))) }]
  return [list $column $line]
}

# Row area of each tile, from the row segments.
set row_area [dict create]
set step [expr { $tile_um * $dbu }]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [tile_of [$box xMin] [$box yMin]] first line
  lassign [tile_of [expr { [$box xMax] - 1 }] [$box yMin]] last
  for { set column $first } { $column <= $last } { incr column } {
    set x0 [expr { max([$box xMin], [$core xMin] + $column * $step) }]
    set x1 [expr { min([$box xMax], [$core xMin] + ($column + 1) * $step) }]
    set tile [list $column $line]
    set area [expr { double($x1 - $x0) * [$box dy] / $dbu / $dbu }]
    dict set row_area $tile [expr { ([dict exists $row_area $tile] ? [dict get $row_area $tile] : 0.0) + $area }]
  }
}

set counts [dict create]
set total_pf 0.0
set total_leak_pw 0.0
set tile_pf [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $cap_pf $master] } {
    continue
  }
  dict incr counts $master
  set total_pf [expr { $total_pf + [dict get $cap_pf $master] }]
  set total_leak_pw [expr { $total_leak_pw + [dict get $leakage_pw $master] }]
  set tile [tile_of {*}[$inst getLocation]]
  dict set tile_pf $tile [expr { ([dict exists $tile_pf $tile] ? [dict get $tile_pf $tile] : 0.0) + [dict get $cap_pf $master] }]
}

set failures {}
set regions 0
set empty {}
set densities {}
set report [open $::env(DECAP_OUT)/decap_tiles.txt w]
puts $report "tile (column,line)  row_area_um2  decap_pF  pF_per_mm2_of_rows"
dict for { tile area } $row_area {
  if { $area < 0.2 * $tile_um * $tile_um } {
    continue
  }
  incr regions
  set pf [expr { [dict exists $tile_pf $tile] ? [dict get $tile_pf $tile] : 0.0 }]
  set density [expr { $pf / ($area / 1e6) }]
  lappend densities $density
  puts $report [format "%-18s %13.0f %9.2f %9.1f" [join $tile ,] $area $pf $density]
  if { $pf == 0 } {
    lappend empty [join $tile ,]
  }
}
close $report
set densities [lsort -real $densities]

puts [format "DECAP %s: %s" [file tail $::env(DECAP_ODB)] [join [lmap {cell count} $counts {format "%d %s" $count $cell}] ", "]]
puts [format "DECAP capacitance %.1f pF (target %.0f pF), leakage %.3f uW at the typical corner" \
  $total_pf $target_pf [expr { $total_leak_pw / 1e6 }]]
if { [llength $densities] } {
  puts [format "DECAP regions: %d tiles of %.0f um with rows, %d without decap; %.0f to %.0f pF per mm2 of rows" \
    $regions $tile_um [llength $empty] [lindex $densities 0] [lindex $densities end]]
}
if { $total_pf < $target_pf } {
  lappend failures [format "%.1f pF of decap is under the target of %.0f pF" $total_pf $target_pf]
}
if { $regions == 0 } {
  lappend failures "no region with rows was found"
}
if { [llength $empty] } {
  lappend failures "[llength $empty] regions have no decap: [lrange $empty 0 9]"
}
if { [llength $failures] } {
  puts "DECAP FAIL: [join $failures {; }]"
  exit 1
}
puts "DECAP PASS"
