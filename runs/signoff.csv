name,figure,value
txe,bench_latency_cycles,10
txe,bench_mtu_packet_cycles,66
txe,cell_area_um2,13200.8
txe,core_area_um2,46376.1
txe,die_area_um2,48372.9
txe,excepted_endpoints,560
txe,exceptions,13
txe,hold_slack_ns,0.013714
txe,max_delays_ns,1.176
txe,period_ns,1.176
txe,power_mw,126.267
txe,setup_slack_ns,0.005103
txe,synth_cells,75851
txe,timed_endpoints,71126
txe,wire_length_um,914740
txe_eco1,bench_latency_cycles,10
txe_eco1,bench_mtu_packet_cycles,66
txe_eco1,cell_area_um2,12847.8
txe_eco1,core_area_um2,46376.1
txe_eco1,die_area_um2,48372.9
txe_eco1,excepted_endpoints,560
txe_eco1,exceptions,14
txe_eco1,hold_slack_ns,0.01122
txe_eco1,max_delays_ns,1.176
txe_eco1,period_ns,1.176
txe_eco1,power_mw,125.802
txe_eco1,setup_slack_ns,0.006064
txe_eco1,synth_cells,73968
txe_eco1,timed_endpoints,56870
txe_eco1,wire_length_um,908327
