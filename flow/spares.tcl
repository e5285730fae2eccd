# SPARE CELLS
# Spare gates and flops for a metal-only change, in groups on a grid of 200 um over the rows. They are
# created after global placement, next to the logic around each grid point, and legalized with it. They
# serve no function of the RTL and are not in it: the specification states them as a layout feature.
# - Gate inputs are tied by tie cells of the group and the gates are dont_touch.
# - Each group's reset flop is an ordinary sink of the clock tree, with D tied low and its reset tied
#   inactive. It is not dont_touch, which would stop the tree builder, and not in the scan chains.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr { 200 * $dbu }]

# Each group: the spares, then the tie cells, each tie driving at most 8 inputs (the kit's fanout limit).
# An entry is a name, a cell and the pins that it ties, each to a tie cell of the group.
set group_cells {
  {inv_a   sg13g2_inv_1     {A lo0}}
  {inv_b   sg13g2_inv_4     {A lo0}}
  {nand_a  sg13g2_nand2_1   {A lo0 B lo0}}
  {nand_b  sg13g2_nand2_1   {A lo0 B lo1}}
  {nor_a   sg13g2_nor2_1    {A lo1 B lo1}}
  {nor_b   sg13g2_nor2_1    {A lo1 B lo1}}
  {mux     sg13g2_mux2_1    {A0 lo1 A1 lo1 S lo2}}
  {aoi     sg13g2_a21oi_1   {A1 lo2 A2 lo2 B1 lo2}}
  {buf     sg13g2_buf_8     {A lo2}}
  {flop    sg13g2_dfrbpq_1  {D lo2 RESET_B hi}}
}
set tie_cells {
  {lo0 sg13g2_tielo L_LO}
  {lo1 sg13g2_tielo L_LO}
  {lo2 sg13g2_tielo L_LO}
  {hi  sg13g2_tiehi L_HI}
}

# The grid keeps 100 um off the core edges. A point on an SRAM or its 15 um halo moves to the nearest
# point off it along x or y, up to 100 um, or is left out.
set ::spare_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [expr { 15 * $dbu }]
    lappend ::spare_macros [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                         [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
proc on_macro { x y } {
  foreach box $::spare_macros {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

set clock_net [[$block findBTerm clk] getNet]
if { $clock_net eq "NULL" } {
  utl::error FLW 811 "The clock port has no net for the spare flops."
}

set groups 0
set dont_touch {}
set spares 0
set ties 0
set left_out 0
set x0 [expr { [$core xMin] + 100 * $dbu }]
set y0 [expr { [$core yMin] + 100 * $dbu }]
for { set row 0 } { $y0 + $row * $pitch <= [$core yMax] - 50 * $dbu } { incr row } {
  for { set column 0 } { $x0 + $column * $pitch <= [$core xMax] - 50 * $dbu } { incr column } {
    set x [expr { $x0 + $column * $pitch }]
    set y [expr { $y0 + $row * $pitch }]
    set found [expr { ![on_macro $x $y] }]
    for { set step 10 } { !$found && $step <= 100 } { incr step 10 } {
      foreach { dx dy } { 1 0 -1 0 0 1 0 -1 } {
        set nx [expr { $x + $dx * $step * $dbu }]
        set ny [expr { $y + $dy * $step * $dbu }]
        if { ![on_macro $nx $ny] && $nx > [$core xMin] && $nx < [$core xMax] && $ny > [$core yMin] && $ny < [$core yMax] } {
          set x $nx
          set y $ny
          set found 1
          break
        }
      }
    }
    if { !$found } {
      incr left_out
      continue
    }
    set group [format "spare_r%dc%d" $row $column]
    set nets {}
    set held {}
    set offset 0
    foreach tie $tie_cells {
      lassign $tie key cell pin
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${group}_tie_$key]
      set net [odb::dbNet_create $block ${group}_$key]
      [$inst findITerm $pin] connect $net
      $inst setLocation [expr { $x + $offset }] $y
      $inst setPlacementStatus PLACED
      lappend held $inst $net
      dict set nets $key $net
      set offset [expr { $offset + [[$inst getMaster] getWidth] }]
      incr ties
    }
    set offset 0
    foreach entry $group_cells {
      lassign $entry key cell pins
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${group}_$key]
      foreach { pin tie } $pins {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      if { $key eq "flop" } {
        [$inst findITerm CLK] connect $clock_net
      } else {
        lappend held $inst
      }
      $inst setLocation [expr { $x + $offset }] [expr { $y + 4 * $dbu }]
      $inst setPlacementStatus PLACED
      set offset [expr { $offset + [[$inst getMaster] getWidth] }]
      incr spares
    }
    lappend dont_touch {*}$held
    incr groups
  }
}
# Tie cells, tie nets and spare gates are dont_touch once connected, supplies too: global_connect skips
# dont_touch cells.
global_connect
foreach object $dont_touch {
  $object setDoNotTouch 1
}
utl::info FLW 812 "Spare cells: $groups groups of [llength $group_cells] spares and [llength $tie_cells] tie cells,\
  $spares spares and $ties tie cells in all; $left_out grid points on the SRAMs left out."
