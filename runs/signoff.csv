name,figure,value
gatun_sar,bench_rx_packets_per_cycle,1
gatun_sar,bench_tx_packets_per_cycle,1
gatun_sar,cell_area_um2,12299.7
gatun_sar,core_area_um2,52225.9
gatun_sar,die_area_um2,52488
gatun_sar,excepted_endpoints,332
gatun_sar,exceptions,24
gatun_sar,hold_slack_ns,0.007153
gatun_sar,max_delays_ns,1
gatun_sar,period_ns,1
gatun_sar,power_mw,106.772
gatun_sar,setup_slack_ns,0.059636
gatun_sar,synth_cells,69283
gatun_sar,timed_endpoints,60970
gatun_sar,wire_length_um,720369
