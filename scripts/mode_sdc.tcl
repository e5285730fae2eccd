source scripts/corners.tcl

set mode $::env(MODE)
set out $::env(VIEWS_OUT)
source $out/layout.tcl

# The constraints are written out resolved, so the hand-off SDC needs neither the project's scripts nor the
# sign-off helper that places the port budgets at the mean clock arrival. That arrival is taken at the slow corner.
read_corner_libraries slow_1p08V_125C
read_db $::env(VIEWS_ODB)
read_spef $out/usbl_slow_1p08V_125C.spef
read_sdc constraints/usbl_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

file mkdir $out/constraints
write_sdc -no_timestamp $out/constraints/usbl_$mode.sdc
puts "SDC $mode: $out/constraints/usbl_$mode.sdc, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
