# CLOCK
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN
# Scan shift is off in functional operation. The shift mode times scan_en and its fan-out.
set_case_analysis 0 [get_ports scan_en]

source constraints/usbl_ports.sdc
