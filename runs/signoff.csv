name,figure,value
boxfish_dof,bench_latency_clocks,27
boxfish_dof,bench_line_cycles,1920
boxfish_dof,cell_area_um2,763507
boxfish_dof,core_area_um2,1.55562e+07
boxfish_dof,die_area_um2,1.57486e+07
boxfish_dof,excepted_endpoints,6
boxfish_dof,exceptions,7
boxfish_dof,hold_slack_ns,0.043967
boxfish_dof,max_delays_ns,5
boxfish_dof,period_ns,10
boxfish_dof,power_mw,152.684
boxfish_dof,setup_slack_ns,0.095549
boxfish_dof,synth_cells,26366
boxfish_dof,timed_endpoints,31084
boxfish_dof,wire_length_um,4.78725e+06
dof_tile,bench_latency_clocks,27
dof_tile,bench_line_cycles,1920
dof_tile,cell_area_um2,651341
dof_tile,core_area_um2,1.0201e+06
dof_tile,die_area_um2,1.03744e+06
dof_tile,excepted_endpoints,0
dof_tile,exceptions,4
dof_tile,hold_slack_ns,0.051119
dof_tile,period_ns,10
dof_tile,power_mw,16.9243
dof_tile,setup_slack_ns,0.518578
dof_tile,synth_cells,74253
dof_tile,timed_endpoints,23788
dof_tile,wire_length_um,1.64281e+06
