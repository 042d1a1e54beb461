name,figure,value
gatun_sar,bench_rx_packets_per_cycle,1
gatun_sar,bench_tx_packets_per_cycle,1
gatun_sar,cell_area_um2,13078
gatun_sar,core_area_um2,52225.9
gatun_sar,die_area_um2,52488
gatun_sar,excepted_endpoints,332
gatun_sar,exceptions,24
gatun_sar,hold_slack_ns,0.004887
gatun_sar,max_delays_ns,1
gatun_sar,period_ns,1
gatun_sar,power_mw,109.083
gatun_sar,setup_slack_ns,0.065367
gatun_sar,synth_cells,76139
gatun_sar,timed_endpoints,66048
gatun_sar,wire_length_um,762454
gatun_sar_4bank,bench_rx_packets_per_cycle,1
gatun_sar_4bank,bench_tx_packets_per_cycle,1
gatun_sar_4bank,cell_area_um2,14409.5
gatun_sar_4bank,core_area_um2,60938.9
gatun_sar_4bank,die_area_um2,61222
gatun_sar_4bank,excepted_endpoints,332
gatun_sar_4bank,exceptions,24
gatun_sar_4bank,hold_slack_ns,0.010096
gatun_sar_4bank,max_delays_ns,1
gatun_sar_4bank,period_ns,1
gatun_sar_4bank,power_mw,120.663
gatun_sar_4bank,setup_slack_ns,0.05558
gatun_sar_4bank,synth_cells,83760
gatun_sar_4bank,timed_endpoints,72762
gatun_sar_4bank,wire_length_um,879587
