name,figure,value
gaillardia_pcs,bench_pair_cycles,14.4
gaillardia_pcs,bench_rx_latency_ns,13.484
gaillardia_pcs,bench_tx_latency_ns,10.859
gaillardia_pcs,cell_area_um2,8618.27
gaillardia_pcs,core_area_um2,53727.5
gaillardia_pcs,die_area_um2,54773.3
gaillardia_pcs,excepted_endpoints,1758
gaillardia_pcs,exceptions,26
gaillardia_pcs,hold_slack_ns,-0.215004
gaillardia_pcs,max_delays_ns,13.2979
gaillardia_pcs,period_ns,0.8888
gaillardia_pcs,power_mw,243.655
gaillardia_pcs,setup_slack_ns,0.062367
gaillardia_pcs,synth_cells,34422
gaillardia_pcs,timed_endpoints,52618
gaillardia_pcs,wire_length_um,737244
gaillardia_pcs_eco1,bench_pair_cycles,14.4
gaillardia_pcs_eco1,bench_rx_latency_ns,13.683
gaillardia_pcs_eco1,bench_tx_latency_ns,10.878
gaillardia_pcs_eco1,cell_area_um2,8577.14
gaillardia_pcs_eco1,core_area_um2,53727.5
gaillardia_pcs_eco1,die_area_um2,54773.3
gaillardia_pcs_eco1,excepted_endpoints,1746
gaillardia_pcs_eco1,exceptions,26
gaillardia_pcs_eco1,hold_slack_ns,-0.227725
gaillardia_pcs_eco1,max_delays_ns,13.2979
gaillardia_pcs_eco1,period_ns,0.8888
gaillardia_pcs_eco1,power_mw,245.037
gaillardia_pcs_eco1,setup_slack_ns,0.049606
gaillardia_pcs_eco1,synth_cells,34749
gaillardia_pcs_eco1,timed_endpoints,52610
gaillardia_pcs_eco1,wire_length_um,742752
pcs_lane,bench_pair_cycles,14.4
pcs_lane,bench_rx_latency_ns,13.484
pcs_lane,bench_tx_latency_ns,10.859
pcs_lane,cell_area_um2,5261.44
pcs_lane,core_area_um2,7917.64
pcs_lane,die_area_um2,8316.2
pcs_lane,excepted_endpoints,1964
pcs_lane,exceptions,15
pcs_lane,hold_slack_ns,0.012957
pcs_lane,max_delays_ns,1.4888
pcs_lane,period_ns,0.8888
pcs_lane,power_mw,16.7044
pcs_lane,setup_slack_ns,0.094368
pcs_lane,synth_cells,25091
pcs_lane,timed_endpoints,30669
pcs_lane,wire_length_um,200692
pcs_lane_eco1,bench_pair_cycles,14.4
pcs_lane_eco1,bench_rx_latency_ns,13.683
pcs_lane_eco1,bench_tx_latency_ns,10.878
pcs_lane_eco1,cell_area_um2,5287.52
pcs_lane_eco1,core_area_um2,7909.94
pcs_lane_eco1,die_area_um2,8308.27
pcs_lane_eco1,excepted_endpoints,1964
pcs_lane_eco1,exceptions,15
pcs_lane_eco1,hold_slack_ns,0.013978
pcs_lane_eco1,max_delays_ns,1.4888
pcs_lane_eco1,period_ns,0.8888
pcs_lane_eco1,power_mw,16.9818
pcs_lane_eco1,setup_slack_ns,0.107871
pcs_lane_eco1,synth_cells,25018
pcs_lane_eco1,timed_endpoints,30675
pcs_lane_eco1,wire_length_um,203415
