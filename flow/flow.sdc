# The flow leaves scan_en free at the functional period, so the shift paths also get setup and hold repair.
source constraints/usbl_func.sdc
unset_case_analysis [get_ports scan_en]

# Paths from scan_en exist only in shift, which runs at 40 ns. Four functional periods (33.3 ns) stand in
# for it here, so that repair leaves them to the shift mode instead of chasing them at 8.333 ns.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
