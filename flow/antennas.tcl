# ANTENNAS
# A 30% ratio margin leaves room for the detailed router's own detours, which the global route can't see.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
