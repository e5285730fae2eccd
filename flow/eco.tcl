source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc step_done { label } {
  set now [clock seconds]
  utl::info FLW 951 "$label took [expr { $now - $::step_start }] s."
  set ::step_start $now
}

proc report_state { label } {
  foreach corner { slow fast } {
    set scene [sta::find_scene $corner]
    utl::info FLW 952 [format "%s, %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  tee -quiet -variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set counts { slew 0 capacitance 0 fanout 0 }
  set check ""
  foreach line [split $text "\n"] {
    regexp {^max (slew|capacitance|fanout)} $line -> check
    if { [string match "*VIOLATED*" $line] } {
      dict incr counts $check
    }
  }
  utl::info FLW 953 "$label: pins over the limits: [dict get $counts slew] slew, [dict get $counts capacitance]\
    capacitance, [dict get $counts fanout] fanout (antenna diodes counted as loads)."
}

proc placement_state { } {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
  }
  return $pins
}

# A pin that the router finds without an access point (DRT-1231) sits on an untouched net next to the
# edit, and a marker that the router leaves is against wires that it keeps. The wires of those nets are
# removed and the router runs again.
# The router also checks the non-default spacing of the clock trunk and the tree's root nets against the
# rails and cells beside them, rips those wires up and routes them again. In the first ECO of run D that
# left clk_trunk_net_3 open. The rule is lifted from every routed net while the router runs, so that it
# keeps those wires as they are, and nets without wires are routed with their rule.
proc route { } {
  set block [ord::get_db_block]
  set lifted {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
      lappend lifted $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  set log $::env(LOG_DIR)/6_0_eco_route.log
  set markers $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    file delete $markers
    set failed [catch { tee -file $log [list detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1] } message]
    if { $failed && ![string match "*DRT-1231*" $message] } {
      error $message
    }
    set text ""
    if { [file exists [expr { $failed ? $log : $markers }]] } {
      set stream [open [expr { $failed ? $log : $markers }]]
      set text [read $stream]
      close $stream
    }
    set count [regexp -all {violation type} $text]
    set nets {}
    foreach { match name } [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
    foreach { match name } [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
    if { !$failed && $count == 0 } {
      foreach { net rule } $lifted {
        $net setNonDefaultRule $rule
      }
      return
    }
    if { ![llength $nets] } {
      utl::error FLW 956 "Detailed routing left $count markers on no signal net."
    }
    foreach net [lsort -unique $nets] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 954 "Detailed routing [expr { $failed ? {stopped with DRT-1231} : {left markers} }]:\
      [llength [lsort -unique $nets]] nets are routed again."
  }
  utl::error FLW 955 "Detailed routing is not clean after three attempts."
}

set ::step_start [clock seconds]

# ROUTED DATABASE
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# NET NAMES
# A net that shares a cell's name can't be written to a Verilog netlist.
set shared {}
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    lappend shared [$net getName]
  }
}
if { [llength $shared] } {
  utl::error FLW 964 "[llength $shared] nets share a cell's name, such as [lindex $shared 0]."
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTION
# OpenRCX runs in a session of its own, so that the wires that the router reads back are not reordered by
# it. The kit's rules (RCX_RULES) are nominal. Capacitance is scaled by 1.12 at the slow corner and by 0.88
# at the fast one, the factors that sign-off applies to the same rules.
set nominal_spef $::env(OBJECTS_DIR)/6_0_eco_nominal.spef
set commands [list "read_db $::env(ECO_BASE_ODB)" "define_process_corner -ext_model_index 0 X" \
                "extract_parasitics -ext_model_file $::env(RCX_RULES)" "write_spef $nominal_spef" exit]
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) << [join $commands "\n"] >@ stdout 2>@ stderr
set stream [open $nominal_spef]
set nominal [read $stream]
close $stream
foreach { corner scale } { slow 1.12 fast 0.88 } {
  set spef $::env(OBJECTS_DIR)/6_0_eco_$corner.spef
  set stream [open $spef w]
  puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $stream
  read_spef -corner $corner $spef
}
unset nominal

# CONSTRAINTS
# The port budgets count from the mean clock arrival, so the SDC is read once the tree is annotated.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]

# Nets that the repair creates or changes get no extracted parasitics. They are estimated from placement
# with the wire values of LAYER_PARASITICS_FILE, and every other net keeps its extracted ones.
est::set_parasitics_src placement
report_state "Base"
step_done "Loading and extraction"

# REPAIR
# Only the plain fill is removed. The decap cells, which the kit also marks as fill, stay, except on the
# sites that the new and resized cells need (below), and the rows are filled again with plain fill.
proc is_decap { inst } {
  return [string match sg13g2_decap_* [[$inst getMaster] getName]]
}
proc decap_pf { } {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      sg13g2_decap_8 { set total [expr { $total + 0.048 }] }
      sg13g2_decap_4 { set total [expr { $total + 0.024 }] }
    }
  }
  return $total
}
set plain_fill 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] && ![is_decap $inst] } {
    odb::dbInst_destroy $inst
    incr plain_fill
  }
}
utl::info FLW 841 [format "Removed %d plain fill cells; decap %.1f pF stays." $plain_fill [decap_pf]]
set before_placement [placement_state]
set before_pins [net_pins]

# The base guides are loaded as the global router's routes, so that the incremental route sees their usage.
grt::have_routes
global_route -start_incremental

# CLOCK LEAVES
# A leaf of a gated branch can end up far from the flops that it drives. In run K four leaves of the hold
# register's clock stood about 400 um from their flops, and one leaf of the write data clock reached a
# flop under another bank, 400 um from the rest: 18 clock pins saw up to 240 ps of slew at the typical
# corner against sign-off's 150 ps. On a leaf with a pin over 150 ps at the slow corner, the buffer moves to
# the centre of its pins when it stands more than 100 um away, and a pin still more than 150 um from its
# leaf joins the nearest leaf of the same branch that has room under the fanout limit. Their nets are
# routed again below.
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || ![regexp {^clknet_(?:\d+_)+(.+)$} [$net getName] -> branch] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] ni {CLK A_CLK} || (![$master isBlock] && [$master findMTerm D] eq "NULL") } {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if { [llength $sinks] } {
    dict set leaves $net [list $branch [$driver getInst] $sinks]
  }
}

# Only leaves with a pin over 150 ps of slew at the slow corner are mended, so that the rest of the tree keeps
# its arrivals.
set clock_slews [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_slews [sta::sta_to_db_pin $pin] [get_property $pin slew_max_rise]
}
set slow_leaves {}
dict for { net leaf } $leaves {
  set slew 0.0
  foreach iterm [lindex $leaf 2] {
    if { [dict exists $clock_slews $iterm] } {
      set slew [expr { max($slew, [dict get $clock_slews $iterm]) }]
    }
  }
  if { $slew > 0.150 } {
    lappend slow_leaves $net
  }
}

proc center { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

proc buffer_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set moved_leaves 0
foreach net $slow_leaves {
  lassign [dict get $leaves $net] branch buffer sinks
  lassign [center $sinks] center_x center_y
  lassign [buffer_center $buffer] buffer_x buffer_y
  set distance [expr { hypot($center_x - $buffer_x, $center_y - $buffer_y) }]
  if { $distance <= 100 * $dbu } {
    continue
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr { $center_x - [$master getWidth] / 2 }] [expr { $center_y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 977 [format "Clock leaf %s moved %.0f um to the centre of its %d pins." [$buffer getName] \
    [expr { $distance / $dbu }] [llength $sinks]]
  incr moved_leaves
}

set moved_pins 0
foreach net $slow_leaves {
  lassign [dict get $leaves $net] branch buffer sinks
  lassign [buffer_center $buffer] buffer_x buffer_y
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if { hypot($x - $buffer_x, $y - $buffer_y) <= 150 * $dbu } {
      continue
    }
    set best ""
    set best_distance Inf
    dict for { other other_leaf } $leaves {
      lassign $other_leaf other_branch other_buffer
      if { $other eq $net || $other_branch ne $branch || [llength [$other getITerms]] > 8 } {
        continue
      }
      lassign [buffer_center $other_buffer] other_x other_y
      set other_distance [expr { hypot($x - $other_x, $y - $other_y) }]
      if { $other_distance < $best_distance } {
        set best $other
        set best_distance $other_distance
      }
    }
    if { $best eq "" || $best_distance > 150 * $dbu } {
      utl::warn FLW 979 "No leaf of [[$iterm getInst] getName]'s branch within 150 um."
      continue
    }
    $iterm disconnect
    $iterm connect $best
    utl::info FLW 980 [format "Clock pin %s moved to %s, %.0f um away." [$iterm getName] [$best getName] \
      [expr { $best_distance / $dbu }]]
    incr moved_pins
  }
}
# A leaf that gave pins away moves again, to the centre of the pins that it kept.
foreach net $slow_leaves {
  set buffer [lindex [dict get $leaves $net] 1]
  set kept [lmap iterm [$net getITerms] { expr { [$iterm getInst] eq $buffer ? [continue] : $iterm } }]
  if { [llength $kept] == 0 } {
    continue
  }
  lassign [center $kept] center_x center_y
  lassign [buffer_center $buffer] buffer_x buffer_y
  if { hypot($center_x - $buffer_x, $center_y - $buffer_y) > 50 * $dbu } {
    set master [$buffer getMaster]
    $buffer setLocation [expr { $center_x - [$master getWidth] / 2 }] [expr { $center_y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 977 [format "Clock leaf %s moved %.0f um to the centre of the %d pins that it kept." \
      [$buffer getName] [expr { hypot($center_x - $buffer_x, $center_y - $buffer_y) / $dbu }] [llength $kept]]
  }
}
utl::info FLW 978 "[llength $slow_leaves] clock leaves over 150 ps: $moved_leaves buffers moved to their pins, $moved_pins pins moved to a nearer leaf."
source [file join [file dirname [info script]] clock_trim.tcl]
report_state "After the clock leaves and the trim"

# The clock tree stays as built: its nets and buffers are held. Clock gates stay free, so that their
# enable nets can still be repaired.
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  lappend held $net
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
    lappend held [$driver getInst]
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# SLEW AT FAR PINS
# repair_design judges a net's slew at its driver, so the far pin of a long net can still arrive too slowly.
# In run E the BIST write data reached A_BIST_DIN[8] of H0 over 560 um from an sg13g2_buf_4, with a slew of
# 0.69 ns against 0.60 ns at the slow corner. Every input pin over the slew limit on extracted wires gets a
# buffer next to it. The edge nets, which the clock-tree stage holds (dont_touch), are short and left out.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set buffered 0
foreach line [split $text "\n"] {
  if { ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "" || $pin eq "NULL" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || ![$iterm isInputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"
       || [string match slew_net* [[$iterm getNet] getName]] || [[$iterm getNet] isDoNotTouch] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name slew_buffer -net_name slew_net
  incr buffered
}
utl::info FLW 968 "$buffered input pins over the slew limit got a buffer at the pin."
report_state "After the slew buffers"
step_done "Slew buffers"

# SRAM INPUT HOLD
# repair_timing fixes some SRAM input hold misses through buffers on other branches of a shared net, and
# judges them on that net's estimated wires. The routed wires undid it in the first ECO of run D
# (A_BIST_DIN[3] of H3 went from -0.011 to +0.051 ns in the session and stayed at -0.012 ns at sign-off).
# Every SRAM input under the hold margin on extracted wires gets a delay cell at its pin first. In run C
# of release 1.3 an SRAM test address pin read +0.051 ns here and +0.026 ns at sign-off's fast corner, so
# the margin is 0.08 ns for the 0.05 ns hold budget.
set hold_margin 0.08
sta::redirect_string_begin
report_checks -path_delay min -format end -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1
set text [sta::redirect_string_end]
set delayed 0
foreach line [split $text "\n"] {
  if { ![regexp {^(\S+) \((RM_\S+)\)} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name hold_sram -net_name hold_sram_net
  incr delayed
}
utl::info FLW 967 "$delayed SRAM inputs under the hold margin of $hold_margin ns got a delay cell at the pin."

# Buffer removal would merge two routed nets, and the global router then fails on their merged route.
# The margins are small, so that the repair touches only the few endpoints that the routed layout misses.
repair_timing -setup -setup_margin 0.04 -repair_tns 100 -skip_buffer_removal -match_cell_footprint
step_done "repair_timing -setup"

repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
foreach object $held {
  $object setDoNotTouch 0
}
report_state "After repair_timing"
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_done "repair_timing -hold"

# DECAP UNDER NEW CELLS
# A decap cell that a new, moved or resized cell overlaps where the repair put it is removed, so that the
# cell is legalized beside its net; every other decap cell stays locked with the unchanged cells.
set decap_rows [dict create]
foreach inst [$block getInsts] {
  if { [is_decap $inst] } {
    dict lappend decap_rows [lindex [$inst getLocation] 1] $inst
  }
}
set removed_decap 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [is_decap $inst] || ([dict exists $before_placement $name] && [dict get $before_placement $name] eq
       [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]) } {
    continue
  }
  set box [$inst getBBox]
  dict for { y decaps } $decap_rows {
    if { $y >= [$box yMax] || $y + [[$inst getMaster] getHeight] <= [$box yMin] } {
      continue
    }
    set kept {}
    foreach decap $decaps {
      set other [$decap getBBox]
      if { [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] } {
        odb::dbInst_destroy $decap
        incr removed_decap
      } else {
        lappend kept $decap
      }
    }
    dict set decap_rows $y $kept
  }
}
utl::info FLW 842 [format "Removed %d decap cells under new, moved or resized cells; %.1f pF stays." $removed_decap [decap_pf]]

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before_placement $name]
       && [dict get $before_placement $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "detailed_placement"

# ROUTE
# Wires are removed from every net whose pins changed, and from every net of a new, moved or resized cell.
set after_placement [placement_state]
set after_pins [net_pins]
set changed_cells {}
dict for { name state } $after_placement {
  if { ![dict exists $before_placement $name] || [dict get $before_placement $name] ne $state } {
    dict set changed_cells $name 1
  }
}
# The resizer has already removed the wires of the nets that it edited.
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    incr unrouted
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [dict get $after_pins $name] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $changed_cells [[$iterm getInst] getName]] } {
      set changed 1
    }
  }
  if { $changed } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 958 "[dict size $changed_cells] cells new, moved or resized, $unrouted nets without wires after\
  the repair and $rerouted more to route again."

global_route -end_incremental
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]] && [$net getTermCount] > 1 } {
    incr unguided
  }
}
if { $unguided } {
  utl::error FLW 960 "$unguided nets to route have no guides."
}
step_done "global_route -end_incremental"

# Wires are compared by their count of shapes and encoded length, to see which the router rewrote.
set lengths {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    dict set lengths [$net getName] [list [[$net getWire] count] [[$net getWire] length]]
  }
}
route
set moved {}
dict for { name length } $lengths {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" || [list [$wire count] [$wire length]] ne $length } {
    lappend moved $name
  }
}
utl::info FLW 966 "The router changed [llength $moved] of the wires that it was given: [lrange $moved 0 19]"
step_done "detailed_route"

# ANTENNAS
# The rerouted nets break the antenna rule again in places. Each round of repair costs a detailed route,
# and run C needed five.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 5 } {
  repair_antennas
  route
  incr antenna_rounds
}
step_done "Antenna repair, $antenna_rounds rounds"

# FILL
# The free sites, those of the removed decap among them, take plain fill.
filler_placement $::env(FILL_CELLS)
utl::info FLW 843 [format "Decap after the ECO: %.1f pF." [decap_pf]]
check_placement -verbose
global_connect
step_done "Fill"

# RESULT
if { [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log] } {
  utl::error FLW 963 "Antenna violations remain after $antenna_rounds rounds of repair."
}
if { ![design_is_routed -verbose] } {
  utl::error FLW 959 "The ECO left unrouted nets."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
