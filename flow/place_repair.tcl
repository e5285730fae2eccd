# WIRE PARASITICS
# The flow's detailed placement step loads the kit's wire values after the project's, so repair here would
# size against half of the Metal5 load. The project's values are loaded again.
source $::env(LAYER_PARASITICS_FILE)

# EDGE CELLS
# The port buffers and edge registers are released from their firm placement, so that repair can buffer
# in front of them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# SETUP REPAIR
# repair_design leaves long nets on weak buffers, which makes the placed slack read several ns worse
# than the logic is. A setup pass here hands the clock tree a placement that is sized for its paths.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# REBUFFER STRINGS
# repair_timing can leave a string of rebuffer cells stacked on one spot, a delay line on a path that
# it then gives up on (32 in a row on the chain's removal flag). Strings of four or more whose cells
# lie within 10 um of each other on average are taken out, and a second pass may only resize.
proc rebuffer_load { cell } {
  set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set loads [get_pins -quiet -of_objects $output_net -filter "direction == input"]
  if { [llength $loads] != 1 } {
    return ""
  }
  set load [get_cells -of_objects $loads]
  return [expr { [string match rebuffer* [get_full_name $load]] ? $load : "" }]
}

set block [ord::get_db_block]
set followers {}
foreach cell [get_cells -quiet rebuffer*] {
  set next [rebuffer_load $cell]
  if { $next ne "" } {
    dict set followers [get_full_name $next] 1
  }
}
set stacked {}
foreach cell [get_cells -quiet rebuffer*] {
  if { [dict exists $followers [get_full_name $cell]] } {
    continue
  }
  set string {}
  for { set next $cell } { $next ne "" } { set next [rebuffer_load $next] } {
    lappend string [get_full_name $next]
  }
  if { [llength $string] < 4 } {
    continue
  }
  set xs {}
  set ys {}
  foreach name $string {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron] }]
  if { $span < 10 * [llength $string] } {
    lappend stacked {*}$string
  }
}
utl::info FLW 941 "Removing [llength $stacked] stacked rebuffer cells."
if { [llength $stacked] } {
  remove_buffers {*}$stacked
  repair_timing -setup -repair_tns 100 -skip_buffering
}

# SIGNAL FANOUT
# repair_design buffers the common controls of an SRAM's bit columns with one buffer for every pin
# of the macro (13 and 9 loads on the replica in run C), over the kit's fanout limit of 8. Every signal net
# over the limit is split into groups of at most 8 neighbouring loads, each behind an sg13g2_buf_4 at the
# group's centroid. Antenna diodes are not loads.
proc fanout_groups { loads limit } {
  set groups [expr { int(ceil(double([llength $loads]) / $limit)) }]
  if { $groups <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $loads]
  set first_size [expr { round(double([llength $loads]) * ($groups / 2) / $groups) }]
  return [concat [fanout_groups [lrange $sorted 0 [expr { $first_size - 1 }]] $limit] \
    [fanout_groups [lrange $sorted $first_size end] $limit]]
}

proc signal_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

set dbu [$block getDbUnitsPerMicron]
set pending {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL" } {
    lappend pending [$net getName]
  }
}
# A driver with more than 64 loads is still over the limit after one split, and is split again.
while { [llength $pending] } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  set loads [signal_loads $net]
  if { [llength $loads] + [llength [$net getBTerms]] <= 8 } {
    continue
  }
  set groups [fanout_groups $loads 8]
  foreach group $groups {
    set pins [lmap load $group { sta::find_pin "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]" }]
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] / double($dbu) }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] / double($dbu) }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
      -buffer_name fanout_split -net_name fanout_net
  }
  utl::info FLW 942 "Net [$net getName] split: [llength $loads] loads behind [llength $groups] buffers."
  lappend pending [$net getName]
}

# LEGALIZE
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# EDGE CELLS HELD
# The port buffers, the edge delay cells and the edge registers are firm from here on, so that the
# clock-tree stage's legalization of its buffers does not push them from their pins (it moved a west
# port buffer 26 um in a trial of the release 1.1 flow). The post-route ECO releases them.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED"
       && ([string match input* $name] || [string match output* $name] || [string match *_delay_* $name]
           || [string match {u_edge.smp_*} $name] || [string match {u_edge.chain_*} $name]) } {
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 943 "Edge cells held firm through the clock tree and global routing: $held."
