# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now. The flow
# reads the SDC once before the tree, so it is read again here and the budgets take the built tree.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP
# Both corners are loaded. The west delay cells are dont_touch, so that the setup repair keeps them.
repair_timing_helper -setup

# EDGE HOLD
# In release 1.0 the general hold repair put a delay cell on each west port net, in front of the port
# buffer, at one spot for all of them (the first of them all in rows 313 to 627 um up), and a second one
# behind the buffer. Legalization then spread those 390 cells over the band behind the pins and pushed the
# port buffers, which were no longer firm, up to 174 um away: pin-to-register paths of 460 um on average
# and 971 um at worst, driven by buf_1 port buffers with slews near 1 ns. The east outputs' delay cells
# went up to 480 um from their pins in the same way.
# Here the edge paths take their hold delay only from the delay cells at their pins: those that placement
# put there (port_buffers.tcl) and, where the built tree leaves less than the hold margin at either corner,
# one more next to the register (west) or the port buffer (east), legalized beside it. The edge nets are
# dont_touch from here on, so that the general repair here, at global routing and in the post-route ECO
# leaves them alone, and the edge cells are firm while the new cells are legalized.
set margin $::env(HOLD_SLACK_MARGIN)
set edge_nets {}
set added {}
set short {}
proc add_delay { iterm name net_name } {
  # A delay cell in front of the cell pin iterm, at its cell.
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
  set delay_net [odb::dbNet_create $block $net_name]
  $iterm disconnect
  $iterm connect $delay_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $delay_net
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}
proc db_net { name } {
  # The database net of a port or cell pin, by its name.
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    return [$bterm getNet]
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $slash < 0 || $inst eq "NULL" } {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  return [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
}
foreach port [get_ports {smp_in_* chain_in_* smp_out_* chain_out_*}] {
  set west [string match *_in_* [get_full_name $port]]
  set path [lindex [find_timing_paths {*}[expr { $west ? "-from" : "-to" }] $port -path_delay min] 0]
  if { [get_property $path slack] < $margin } {
    if { $west } {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if { ![regexp {^west_delay_net_(\d+)_b$} [[$iterm getNet] getName] -> index] } {
        utl::error FLW 822 "West input [get_full_name $port] reaches its register through [[$iterm getNet] getName]."
      }
      lappend added [add_delay $iterm west_delay_${index}_c west_delay_net_${index}_c]
    } else {
      set buffer [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getFirstOutput]
      set iterm [[$buffer getInst] findITerm A]
      if { ![regexp {^east_delay_net_(\d+)_a$} [[$iterm getNet] getName] -> index] } {
        utl::error FLW 823 "East output [get_full_name $port] leaves its register through [[$iterm getNet] getName]."
      }
      lappend added [add_delay $iterm east_delay_${index}_b east_delay_net_${index}_b]
    }
    set path [lindex [find_timing_paths {*}[expr { $west ? "-from" : "-to" }] $port -path_delay min] 0]
  }
  if { [get_property $path slack] < $margin } {
    lappend short [format "%s %.3f" [get_full_name $port] [get_property $path slack]]
  }
  # The nets held from the general repair are the path's nets of one driver and one load, which the
  # register's output net, with its other loads, and the clock nets are not.
  foreach point [get_property $path points] {
    set net [db_net [get_full_name [get_property $point pin]]]
    if { $net ne "NULL" && [$net getSigType] ne "CLOCK" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2 } {
      dict set edge_nets [$net getName] $net
    }
  }
}
utl::info FLW 821 "Edge paths: [llength $added] took one more delay cell, [llength $short] stay under the hold margin\
  of $margin ns: [lrange $short 0 9]"
# The new cells' supply pins are connected before they are dont_touch, which global_connect skips.
global_connect
foreach inst $added {
  $inst setDoNotTouch 1
}
foreach net [dict values $edge_nets] {
  $net setDoNotTouch 1
}
utl::info FLW 824 "Edge nets held from the general repair: [dict size $edge_nets]."

# HOLD
# The SRAM inputs need about 1 ns of hold at the slow corner and more at the fast one, so most of the hold
# cells land on the sequencer's and BIST unit's SRAM drivers.
repair_timing_helper -hold

# LEGALIZE
# The edge cells are firm since placement (place_repair.tcl), so that the new cells are legalized around
# them and do not push them away. Any that are not are held here too.
set firm {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0
       && ([string match input* $name] || [string match output* $name] || [string match *_delay_* $name]
           || [string match {u_edge.smp_*} $name] || [string match {u_edge.chain_*} $name]) } {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
