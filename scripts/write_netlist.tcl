read_db $::env(NETLIST_DB)

# Fill, decap and tap cells have no signal pin and no simulation model worth reading.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
