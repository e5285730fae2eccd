name,figure,value
usbl,bench_sweep_cycles,3588
usbl,cell_area_um2,833136
usbl,core_area_um2,2.26293e+06
usbl,die_area_um2,2.32811e+06
usbl,excepted_endpoints,0
usbl,exceptions,1
usbl,hold_slack_ns,0.050201
usbl,period_ns,8.333
usbl,power_mw,60.452
usbl,setup_slack_ns,0.287442
usbl,synth_cells,40503
usbl,timed_endpoints,35550
usbl,wire_length_um,2.68715e+06
usbl_eco,bench_sweep_cycles,3588
usbl_eco,cell_area_um2,833136
usbl_eco,core_area_um2,2.26293e+06
usbl_eco,die_area_um2,2.32811e+06
usbl_eco,excepted_endpoints,0
usbl_eco,exceptions,1
usbl_eco,hold_slack_ns,0.05024
usbl_eco,period_ns,8.333
usbl_eco,power_mw,60.4546
usbl_eco,setup_slack_ns,0.287432
usbl_eco,synth_cells,40699
usbl_eco,timed_endpoints,35550
usbl_eco,wire_length_um,2.69222e+06
