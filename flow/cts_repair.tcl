# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now. The flow
# reads the SDC once before the tree, so it is read again here and the budgets take the built tree.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD
# Both corners are loaded. The SRAM inputs need about 1 ns of hold at the slow corner and more at the fast one,
# so most of the hold cells land on the sequencer's and BIST unit's SRAM drivers.
repair_timing_helper -setup
repair_timing_helper -hold

# LEGALIZE
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
