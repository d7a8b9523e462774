name,figure,value
tso_port,bench_send64k_cycles,4381
tso_port,bench_send64k_idle_cycles,103
tso_port,cell_area_um2,5554.27
tso_port,core_area_um2,24429.3
tso_port,die_area_um2,29359.7
tso_port,excepted_endpoints,4
tso_port,exceptions,6
tso_port,hold_slack_ns,0.007277
tso_port,max_delays_ns,0.853
tso_port,period_ns,0.853
tso_port,power_mw,50.0352
tso_port,setup_slack_ns,0.03271
tso_port,synth_cells,25898
tso_port,timed_endpoints,35529
tso_port,wire_length_um,293733
