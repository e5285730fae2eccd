# CLOCK NET FANOUT
# The tree builder puts no branch buffer on the short branches of a small gated tree, so its root can drive
# 16 or 32 buffers. Every clock net over the kit's fanout limit of 8 is split into groups of neighbouring
# loads, each behind its own sg13g2_buf_16 at the centroid of the group, before timing repair.
set block [ord::get_db_block]
set fanout_limit 8

proc clock_load_groups { loads limit } {
  set groups [expr { int(ceil(double([llength $loads]) / $limit)) }]
  if { $groups <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $loads]
  set first_groups [expr { $groups / 2 }]
  set first_size [expr { round(double([llength $loads]) * $first_groups / $groups) }]
  return [concat [clock_load_groups [lrange $sorted 0 [expr { $first_size - 1 }]] $limit] \
    [clock_load_groups [lrange $sorted $first_size end] $limit]]
}

set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets $net 1
  }
}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net ne "NULL" } {
    dict set clock_nets $net 1
  }
}

set master [[ord::get_db] findMaster sg13g2_buf_16]
set split_index 0
set pending [dict keys $clock_nets]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    continue
  }

  set groups [clock_load_groups $loads $fanout_limit]
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master clk_split_$split_index]
    set group_net [odb::dbNet_create $block clk_split_net_$split_index]
    $group_net setSigType CLOCK
    set x [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])) }]
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    incr split_index
  }
  utl::info FLW 981 "Clock net [$net getName] split: [llength $loads] loads behind [llength $groups] buffers."

  # The driver may still be over the limit when it had more than 64 loads.
  lappend pending $net
}
global_connect

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
