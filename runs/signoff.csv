name,figure,value
txe,bench_latency_cycles,10
txe,bench_mtu_packet_cycles,66
txe,cell_area_um2,12307.3
txe,core_area_um2,46376.1
txe,die_area_um2,48372.9
txe,excepted_endpoints,560
txe,exceptions,14
txe,hold_slack_ns,0.002024
txe,max_delays_ns,1.176
txe,period_ns,1.176
txe,power_mw,125.565
txe,setup_slack_ns,0.003781
txe,synth_cells,74496
txe,timed_endpoints,56862
txe,wire_length_um,883031
