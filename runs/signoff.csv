name,figure,value
usbl,bench_sweep_cycles,3588
usbl,cell_area_um2,826078
usbl,core_area_um2,2.26293e+06
usbl,die_area_um2,2.32811e+06
usbl,excepted_endpoints,0
usbl,exceptions,1
usbl,hold_slack_ns,0.072664
usbl,period_ns,8.333
usbl,power_mw,58.9922
usbl,setup_slack_ns,0.549984
usbl,synth_cells,38153
usbl,timed_endpoints,36456
usbl,wire_length_um,2.6582e+06
