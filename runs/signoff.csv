name,figure,value
tso_port,bench_send64k_cycles,4381
tso_port,bench_send64k_idle_cycles,103
tso_port,cell_area_um2,5582
tso_port,core_area_um2,28997.6
tso_port,die_area_um2,30503.7
tso_port,excepted_endpoints,4
tso_port,exceptions,6
tso_port,hold_slack_ns,0.006944
tso_port,max_delays_ns,0.853
tso_port,period_ns,0.853
tso_port,power_mw,49.9278
tso_port,setup_slack_ns,0.019224
tso_port,synth_cells,25926
tso_port,timed_endpoints,35529
tso_port,wire_length_um,296574
tso_top,bench_send64k_cycles,4381
tso_top,bench_send64k_idle_cycles,100
tso_top,cell_area_um2,7341.32
tso_top,core_area_um2,335545
tso_top,die_area_um2,340939
tso_top,excepted_endpoints,1468
tso_top,exceptions,30
tso_top,hold_slack_ns,0.012681
tso_top,max_delays_ns,11.853
tso_top,period_ns,1
tso_top,power_mw,283.775
tso_top,setup_slack_ns,0.018365
tso_top,synth_cells,21965
tso_top,timed_endpoints,26576
tso_top,wire_length_um,666675
