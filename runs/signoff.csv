name,figure,value
txe,bench_latency_cycles,10
txe,bench_mtu_packet_cycles,66
txe,cell_area_um2,12204.7
txe,core_area_um2,46376.1
txe,die_area_um2,48372.9
txe,excepted_endpoints,368
txe,exceptions,14
txe,hold_slack_ns,-0.018526
txe,max_delays_ns,1.176
txe,period_ns,1.176
txe,power_mw,125.719
txe,setup_slack_ns,-0.062027
txe,synth_cells,73445
txe,timed_endpoints,56082
txe,wire_length_um,933464
