source scripts/corners.tcl

set out $::env(VIEWS_OUT)
file mkdir $out
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef $out/usbl.lef

# NETLIST
# Fill, decap and tap cells have no signal pin.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/usbl.v

# PIN ORDER
set die [$block getDieArea]
set micron [$block getDefUnits]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMin] == [$die xMin]} {
        lappend rows [list 0 west $y [$bterm getName] $layer]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend rows [list 1 east $y [$bterm getName] $layer]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend rows [list 2 south $x [$bterm getName] $layer]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend rows [list 3 north $x [$bterm getName] $layer]
      } else {
        error "pin [$bterm getName] is not on the die edge"
      }
    }
  }
}
set pin_file [open $out/usbl_pins.csv w]
puts $pin_file "pin,edge,layer,offset_um"
foreach row [lsort -integer -index 0 [lsort -real -index 2 $rows]] {
  lassign $row - edge offset name layer
  puts $pin_file [format "%s,%s,%s,%.3f" $name $edge $layer [expr {$offset / $micron}]]
}
close $pin_file
puts "PINS [llength $rows] written to $out/usbl_pins.csv"

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set nominal $out/usbl_nominal.spef
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  file copy -force $::env(VIEWS_SPEF) $nominal
  set source "read from $::env(VIEWS_SPEF)"
} elseif {$routed} {
  # The flow's set_layer_rc leaves its own resistances in the database. Take the technology LEF's, as sign-off does.
  set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $nominal
  set source "extracted with IHP_rcx_patterns.rules"
} else {
  read_corner_libraries typ_1p20V_25C
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $nominal
  set source "ESTIMATED at placement (estimate_parasitics -placement), not extracted"
}

set spef_file [open $nominal]
set text [read $spef_file]
close $spef_file
file delete $nominal
if {[string first "\n*D_NET " $text] < 0 || [string first "\n*C_UNIT 1 PF" $text] < 0} {
  error "parasitics $source hold no net or no C_UNIT of 1 PF"
}

foreach corner $corner_names {
  set scale [dict get $capacitance_scales $corner]
  set scaled [string map [list "\n*C_UNIT 1 PF" "\n*C_UNIT $scale PF"] $text]
  set index [string first "\n" $scaled]
  set spef_file [open $out/usbl_$corner.spef w]
  puts -nonewline $spef_file [string range $scaled 0 $index]
  puts $spef_file "// Parasitics $source, capacitance scaled by $scale"
  puts -nonewline $spef_file [string range $scaled [expr {$index + 1}] end]
  close $spef_file
  puts "SPEF $corner: $source, capacitance x $scale"
}

# LAYOUT STATE
# Later sessions keep the clock ideal on a database without a tree, and the models then carry no insertion delay.
set sinks [clock_tree_sinks $block]
set state [open $out/layout.tcl w]
puts $state "set ::clock_tree_built [expr {$sinks <= 8}]"
puts $state [list set ::parasitics_source $source]
close $state
puts "CLOCK [expr {$sinks <= 8 ? "tree built" : "NO TREE, clk drives $sinks pins, clocks stay ideal"}]"
