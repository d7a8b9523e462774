name,figure,value
tso_port,bench_send64k_cycles,4381
tso_port,bench_send64k_idle_cycles,103
tso_port,cell_area_um2,5658.13
tso_port,core_area_um2,28807.3
tso_port,die_area_um2,30307.7
tso_port,excepted_endpoints,4
tso_port,exceptions,6
tso_port,hold_slack_ns,0.008234
tso_port,max_delays_ns,0.853
tso_port,period_ns,0.853
tso_port,power_mw,50.028
tso_port,setup_slack_ns,0.013126
tso_port,synth_cells,25604
tso_port,timed_endpoints,35541
tso_port,wire_length_um,315051
tso_top,bench_send64k_cycles,4381
tso_top,bench_send64k_idle_cycles,99
tso_top,cell_area_um2,4936.26
tso_top,core_area_um2,335545
tso_top,die_area_um2,340939
tso_top,excepted_endpoints,1476
tso_top,exceptions,30
tso_top,hold_slack_ns,0.007986
tso_top,max_delays_ns,11.853
tso_top,own_power_mw,12.3385
tso_top,period_ns,1
tso_top,power_mw,283.274
tso_top,setup_slack_ns,0.018144
tso_top,synth_cells,21934
tso_top,timed_endpoints,26611
tso_top,wire_length_um,636897
tso_top-eco1,bench_send64k_cycles,4381
tso_top-eco1,bench_send64k_idle_cycles,100
tso_top-eco1,cell_area_um2,5102.72
tso_top-eco1,core_area_um2,335545
tso_top-eco1,die_area_um2,340939
tso_top-eco1,excepted_endpoints,1470
tso_top-eco1,exceptions,30
tso_top-eco1,hold_slack_ns,0.007698
tso_top-eco1,max_delays_ns,11.853
tso_top-eco1,period_ns,1
tso_top-eco1,power_mw,282.617
tso_top-eco1,setup_slack_ns,0.025038
tso_top-eco1,synth_cells,21852
tso_top-eco1,timed_endpoints,26576
tso_top-eco1,wire_length_um,632933
