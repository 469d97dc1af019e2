name,figure,value
dof_tile,bench_latency_clocks,27
dof_tile,bench_line_cycles,1920
dof_tile,cell_area_um2,679155
dof_tile,core_area_um2,1.0201e+06
dof_tile,die_area_um2,1.03744e+06
dof_tile,excepted_endpoints,0
dof_tile,exceptions,4
dof_tile,hold_slack_ns,0.027886
dof_tile,period_ns,10
dof_tile,power_mw,22.5046
dof_tile,setup_slack_ns,0.14704
dof_tile,synth_cells,74253
dof_tile,timed_endpoints,23788
dof_tile,wire_length_um,1.66801e+06
