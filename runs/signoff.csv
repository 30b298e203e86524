name,figure,value
pcs_lane,bench_pair_cycles,14.4
pcs_lane,bench_rx_latency_ns,13.683
pcs_lane,bench_tx_latency_ns,10.878
pcs_lane,cell_area_um2,5302.76
pcs_lane,core_area_um2,7909.94
pcs_lane,die_area_um2,8308.27
pcs_lane,excepted_endpoints,1953
pcs_lane,exceptions,15
pcs_lane,hold_slack_ns,0.014057
pcs_lane,max_delays_ns,1.4888
pcs_lane,period_ns,0.8888
pcs_lane,power_mw,17.0136
pcs_lane,setup_slack_ns,0.132208
pcs_lane,synth_cells,25018
pcs_lane,timed_endpoints,30675
pcs_lane,wire_length_um,202585
