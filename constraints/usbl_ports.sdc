# PORT GROUPS
set west_inputs [get_ports {smp_in_* chain_in_*}]
set east_outputs [get_ports {smp_out_* chain_out_*}]
set south_inputs [get_ports {rst_n inst_id* scan_en scan_in* bist_en bist_sel* bist_addr* bist_write bist_read bist_wdata*}]
set south_outputs [get_ports {scan_out* bist_rdata*}]

# DRIVERS AND LOADS
# The hand-off views set ::clock_pin_driver to 0, because write_timing_model would add this driver's delay to every arc.
if {![info exists ::clock_pin_driver] || $::clock_pin_driver} {
  set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 $west_inputs
set_driving_cell -lib_cell sg13g2_buf_4 $south_inputs
set_load 0.010 $east_outputs
set_load 0.020 $south_outputs

# Port delays count from the mean clock arrival at the registers, so the block's own insertion delay stays out of the budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST EDGE
# The -0.2 ns minimum on both edges allows 0.2 ns of skew between the clock pins of abutted neighbours.
set_input_delay {*}$outside -max 3.3 $west_inputs
set_input_delay {*}$outside -min -0.2 $west_inputs

# EAST EDGE
set_output_delay {*}$outside -max 3.3 $east_outputs
set_output_delay {*}$outside -min -0.2 $east_outputs

# SOUTH EDGE
# inst_id is a static strap, but it keeps the budget of the south pins.
set_input_delay {*}$outside -max 4.2 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 4.2 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs
