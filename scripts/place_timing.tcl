set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PLACED_ODB)
read_sdc constraints/usbl_$::env(MODE).sdc

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SUMMARY
puts "MODE $::env(MODE), slow corner, placement parasitics, ideal clock"
report_wns
report_tns
report_worst_slack -min
check_setup -verbose

# WORST PATHS
report_checks -path_group clk -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_group clk -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format summary
