source scripts/corners.tcl

# EXTRACTION
# One nominal extraction, written again for each corner with the capacitance scaled as the views do it.
set out $::env(EXTRACT_OUT)
file mkdir $out
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/usbl_nominal.spef

set stream [open $out/usbl_nominal.spef]
set text [read $stream]
close $stream
foreach corner $corner_names {
  set scale [dict get $capacitance_scales $corner]
  set stream [open $out/usbl_$corner.spef w]
  puts -nonewline $stream [string map [list "\n*C_UNIT 1 PF" "\n*C_UNIT $scale PF"] $text]
  close $stream
  puts "SPEF $corner: capacitance x $scale"
}
