source scripts/corners.tcl

set out $::env(VIEWS_OUT)
file mkdir $out
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef $out/usbl.lef

# PORT NETS FOR ANTENNA DATA
# Each signal port's cell pins and its wire and via shapes, in database units, for lef_antenna.py.
set port_file [open $out/antenna_ports.txt w]
puts $port_file "UNITS [$block getDefUnits]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  puts $port_file "PORT [$bterm getName] [$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $port_file "METAL [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach iterm [$net getITerms] {
    puts $port_file "PIN [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          puts $port_file "METAL [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          set kind [expr {[$layer getType] eq "CUT" ? "CUT" : "METAL"}]
          puts $port_file "$kind [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
        }
      }
    }
  }
  puts $port_file "END"
}
close $port_file

# NETLISTS
# Fill, decap and tap cells have no signal pin. The simulation netlist leaves them all out, the LVS netlist
# only those whose subcircuit in the kit's CDL holds no device.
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

set cdl [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
set devices {}
set subcircuit ""
foreach line [split [read $cdl] \n] {
  if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> subcircuit]} {
    dict set devices $subcircuit 0
  } elseif {[regexp -nocase {^\.ends} $line]} {
    set subcircuit ""
  } elseif {$subcircuit ne "" && [regexp -nocase {^[mrcdqx]} $line]} {
    dict incr devices $subcircuit
  }
}
close $cdl
set empty_cells {}
foreach name $physical_cells {
  if {![dict exists $devices $name]} {
    error "physical cell $name has no subcircuit in the kit's CDL"
  }
  if {[dict get $devices $name] == 0} {
    lappend empty_cells $name
  }
}
write_verilog -include_pwr_gnd -remove_cells $empty_cells $out/usbl_pg.v
puts "NETLIST usbl.v without [join $physical_cells {, }]"
puts "NETLIST usbl_pg.v with supply pins, without [join $empty_cells {, }]"

# CELL COUNTS FOR THE GDS CHECK
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set count_file [open $out/cell_counts.txt w]
dict for {name count} $counts {
  puts $count_file "$name $count"
}
close $count_file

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

# SPARE CELLS
# The spare gates and flops for a metal-only change, with their tie cells, by group (flow/spares.tcl):
# each cell's lower-left corner and orientation in the macro's coordinates.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r\d+c\d+)_(.*)$} [$inst getName] -> group role]} {
    lassign [$inst getLocation] x y
    lappend spares [list $group [$inst getName] [[$inst getMaster] getName] \
      [expr {[string match tie_* $role] ? "tie" : "spare"}] $x $y [$inst getOrient]]
  }
}

# USED SPARES
# SPARES_MAP names the metal-only change's table of the spares that it connected. Each must be a spare gate
# of the database with the cell and pin nets that the table gives, so that the list handed off is the layout's.
set used {}
if {[info exists ::env(SPARES_MAP)] && $::env(SPARES_MAP) ne ""} {
  set map_file [open $::env(SPARES_MAP)]
  set header [string trim [gets $map_file]]
  if {$header ne "group,instance,cell,function,pins"} {
    error "$::env(SPARES_MAP) begins with '$header', not group,instance,cell,function,pins"
  }
  while {[gets $map_file line] >= 0} {
    set fields [split [string trim $line] ,]
    if {$fields eq ""} continue
    if {[llength $fields] != 5} {
      error "$::env(SPARES_MAP): '$line' has [llength $fields] fields, not 5"
    }
    lassign $fields group name cell function pins
    set row [lsearch -exact -inline -index 1 $spares $name]
    if {$row eq "" || [lindex $row 3] ne "spare" || [lindex $row 0] ne $group} {
      error "$::env(SPARES_MAP): $name is no spare gate of group $group in the database"
    }
    if {[lindex $row 2] ne $cell} {
      error "$::env(SPARES_MAP): $name is a [lindex $row 2], not a $cell"
    }
    if {[dict exists $used $name]} {
      error "$::env(SPARES_MAP): $name is listed twice"
    }
    set inst [$block findInst $name]
    foreach connection [split $pins ";"] {
      lassign [split $connection =] pin expected
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$::env(SPARES_MAP): $cell has no pin $pin"
      }
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      if {[string map {\\ {}} $net] ne [string map {\\ {}} [string trim $expected]]} {
        error "$::env(SPARES_MAP): $name/$pin is on net '$net' in the database, not '$expected'"
      }
    }
    dict set used $name $function
  }
  close $map_file
  if {[dict size $used] == 0} {
    error "$::env(SPARES_MAP) lists no used spare"
  }
}

# The function column is written only with a map, so that release 1.1's list stays as it was handed off.
set spare_file [open $out/usbl_spares.csv w]
puts $spare_file "group,instance,cell,role,x_um,y_um,orient[expr {[dict size $used] ? ",function" : ""}]"
foreach row [lsort -index 1 [lsort -index 0 $spares]] {
  lassign $row group name cell role x y orient
  set line [format "%s,%s,%s,%s,%.3f,%.3f,%s" $group $name $cell \
    [expr {[dict exists $used $name] ? "used" : $role}] [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient]
  if {[dict size $used]} {
    append line "," [expr {[dict exists $used $name] ? [dict get $used $name] : ""}]
  }
  puts $spare_file $line
}
close $spare_file
set spare_groups [llength [lsort -unique [lmap row $spares {lindex $row 0}]]]
set spare_count [llength [lsearch -all -index 3 $spares spare]]
puts "SPARES $spare_count spare cells and [expr {[llength $spares] - $spare_count}] tie cells in $spare_groups groups\
  written to $out/usbl_spares.csv"
if {[dict size $used]} {
  set used_groups [llength [lsort -unique [lmap name [dict keys $used] {lindex [lsearch -exact -inline -index 1 $spares $name] 0}]]]
  puts "SPARES [dict size $used] used in $used_groups groups, from $::env(SPARES_MAP)"
}
if {$spare_count == 0} {
  error "no spare cells in the database"
}

# SCAN CHAINS
# Each chain is traced back from its scan_out port through buffers and delay cells, from every flop's
# SCD pin to the Q pin that drives it, until the scan_in port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_file [open $out/usbl_scan_chains.csv w]
puts $chain_file "chain,position,kind,name,cell,inversions"
set chains 0
set lengths {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports {}
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend ports [$bterm getName]
        }
      }
      if {$ports ne [list "scan_in\[$chain\]"]} {
        error "scan chain $chain starts at [expr {[llength $ports] ? $ports : "no port"}] on net [$net getName]"
      }
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[dict exists $scan_flops [$inst getName]] && [[$driver getMTerm] getName] eq "Q"} {
      if {[dict get $scan_flops [$inst getName]]} {
        error "scan flop [$inst getName] is in two chains"
      }
      dict set scan_flops [$inst getName] 1
      lappend flops [list [string map {\\ {}} [$inst getName]] $cell $inversions]
      set net [[$inst findITerm SCD] getNet]
      set inversions 0
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w+|dlyb\w+)_\d+$} $cell -> kind]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "scan chain $chain passes [$inst getName] ($cell) with [llength $inputs] inputs"
      }
      set net [[lindex $inputs 0] getNet]
      if {$kind eq "inv"} {
        incr inversions
      }
    } else {
      error "scan chain $chain passes [$inst getName] ($cell), which is neither a scan flop nor a buffer"
    }
    if {$net eq "NULL"} {
      error "scan chain $chain is open at [$inst getName]"
    }
  }

  # The inversions column counts the inverters between the element before and this one.
  puts $chain_file "$chain,0,scan_in,scan_in\[$chain\],,"
  set position 0
  set upstream $inversions
  foreach flop [lreverse $flops] {
    lassign $flop name cell downstream
    puts $chain_file "$chain,[incr position],flop,$name,$cell,$upstream"
    set upstream $downstream
  }
  puts $chain_file "$chain,[incr position],scan_out,scan_out\[$chain\],,$upstream"
  incr chains
  lappend lengths [llength $flops]
}
close $chain_file

set unchained {}
dict for {name chained} $scan_flops {
  if {!$chained} {
    lappend unchained $name
  }
}
set scan_inputs [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chains == 0 || $chains != $scan_inputs} {
  error "$chains scan_out ports against $scan_inputs scan_in ports"
}
if {[llength $unchained]} {
  error "[llength $unchained] of [dict size $scan_flops] scan flops are in none of the $chains chains: [lrange $unchained 0 9]"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  error "scan chains hold $lengths flops, more than one flop apart"
}
puts "SCAN $chains chains of $shortest to $longest flops, [dict size $scan_flops] scan flops, order in $out/usbl_scan_chains.csv"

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
