# The annotated LEF must read back cleanly after the kit's technology LEF.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(VIEWS_OUT)/usbl.lef

set master [[ord::get_db] findMaster usbl]
if {$master eq "NULL"} {
  error "no macro usbl in $::env(VIEWS_OUT)/usbl.lef"
}
set signal_pins 0
set gate_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
  if {[$mterm hasDefaultAntennaModel]} {
    incr gate_pins
  }
}
puts "LEF read back by OpenROAD: [$master getWidth] x [$master getHeight] dbu, $signal_pins signal pins, $gate_pins with a gate area"
