# CAPTURE REGISTERS
# An SRAM's clock to read data leaves under 1 ns of the period, so each read capture flop goes to the first
# free row outside the halo, under its output pin, ahead of repair and legalization. Left to the placer, the
# write data flops can take that row and push the capture flops beyond it, behind wire buffers.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y0 [[$block getCoreArea] yMin]
set core_x0 [[$block getCoreArea] xMin]
set moved 0

foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set box [$sram getBBox]
  set halo [$sram getHalo]
  set flops 0
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    if { abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax]) } {
      set y [expr { [$box yMin] - [$halo yMin] - $row_height }]
    } else {
      set y [expr { [$box yMax] + [$halo yMax] }]
    }
    set y [expr { $core_y0 + ($y - $core_y0) / $row_height * $row_height }]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if { [[$load getMTerm] getName] ne "D" || [[$inst getMaster] findMTerm CLK] eq "NULL" } {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set x [expr { $core_x0 + ($pin_x - $width / 2 - $core_x0) / $site_width * $site_width }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr flops
    }
  }
  if { $flops == 0 } {
    utl::error FLW 974 "No read capture flop found at [$sram getName]."
  }
  utl::info FLW 975 "[$sram getName]: $flops read capture flops moved under their pins."
  incr moved $flops
}
utl::info FLW 976 "$moved read capture flops moved."
