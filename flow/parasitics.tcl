# WIRE PARASITICS FOR THE REPAIR STEPS
# The flow sizes and buffers against these per-micron values. The kit's own set gives Metal5 0.086 fF/um, and the
# routed and extracted run C had 0.19 fF/um on Metal5 (least-squares fit over the 7,482 nets of 100 um and more;
# 0.189 fF/um median over the 564 nets mostly on Metal5). Long nets run on Metal4 and Metal5, so the repair after
# global routing saw about half of their load and left drivers that sign-off finds over their slew and
# capacitance limits. The values below are that fit, rounded up (scripts/rc_fit.py makes it from a routed
# run). Sign-off scales extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and the
# same factors are applied here.
#
# layer      R (kohm/um)  C (pF/um, nominal)
set nominal {
  Metal2     2.60E-03     1.45E-04
  Metal3     1.45E-03     1.70E-04
  Metal4     0.85E-03     1.65E-04
  Metal5     0.85E-03     2.00E-04
}
# Placement estimates use one value for every layer: the extracted mean over nets of 500 um and more was
# 0.173 fF/um.
set signal_wire { 2.07E-03 1.75E-04 }

# The tree builder balances against the clock value. With the kit's 2.49 ohm/um the estimated arrivals of
# run D's tree matched its extracted ones with a correlation of 0.86 and errors up to 0.26 ns, so the builder
# balanced against delays that routing did not make. The long clock nets that set those delays run on
# Metal4 and Metal5, and with their 0.85 ohm/um (and the 0.154 fF/um that run D's clock nets extracted)
# the correlation is 0.97 and the errors stay within 0.08 ns.
set clock_wire { 0.85E-03 1.54E-04 }

# Metal1 carries no routing here (MIN_ROUTING_LAYER is Metal2) and keeps the kit's minute positive value.
foreach { corner scale } { slow 1.12 fast 0.88 } {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  foreach { layer r c } $nominal {
    set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr { $c * $scale }]
  }
  set_wire_rc -corner $corner -signal -resistance [lindex $signal_wire 0] \
    -capacitance [expr { [lindex $signal_wire 1] * $scale }]
  set_wire_rc -corner $corner -clock -resistance [lindex $clock_wire 0] \
    -capacitance [expr { [lindex $clock_wire 1] * $scale }]
  foreach via { Via1 Via2 Via3 Via4 } {
    set_layer_rc -corner $corner -via $via -resistance 2.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
}
