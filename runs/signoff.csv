name,figure,value
vireo_d2d,bench_far_limit12_width1_rx_cycles_per_1000_beats,8244
vireo_d2d,bench_far_limit12_width2_rx_cycles_per_1000_beats,2594
vireo_d2d,bench_far_limit16_width1_rx_cycles_per_1000_beats,5146
vireo_d2d,bench_far_limit16_width2_rx_cycles_per_1000_beats,2080
vireo_d2d,bench_rx_cycles_per_1000_beats,2062
vireo_d2d,bench_tx_cycles_per_1000_beats,1032
vireo_d2d,bench_tx_latency_cycles,9
vireo_d2d,cell_area_um2,7515.33
vireo_d2d,core_area_um2,26761.9
vireo_d2d,die_area_um2,27483.3
vireo_d2d,excepted_endpoints,66
vireo_d2d,exceptions,9
vireo_d2d,hold_slack_ns,0.003316
vireo_d2d,max_delays_ns,0.941176
vireo_d2d,period_ns,0.941176
vireo_d2d,power_mw,138.359
vireo_d2d,setup_slack_ns,0.026963
vireo_d2d,synth_cells,47743
vireo_d2d,timed_endpoints,45465
vireo_d2d,wire_length_um,393850
vireo_d2d-9g6,bench_far_limit12_width1_rx_cycles_per_1000_beats,8220
vireo_d2d-9g6,bench_far_limit12_width2_rx_cycles_per_1000_beats,2562
vireo_d2d-9g6,bench_far_limit16_width1_rx_cycles_per_1000_beats,5500
vireo_d2d-9g6,bench_far_limit16_width2_rx_cycles_per_1000_beats,2078
vireo_d2d-9g6,bench_rx_cycles_per_1000_beats,2062
vireo_d2d-9g6,bench_tx_cycles_per_1000_beats,1032
vireo_d2d-9g6,bench_tx_latency_cycles,9
vireo_d2d-9g6,cell_area_um2,7517.1
vireo_d2d-9g6,core_area_um2,26761.9
vireo_d2d-9g6,die_area_um2,27483.3
vireo_d2d-9g6,excepted_endpoints,66
vireo_d2d-9g6,exceptions,9
vireo_d2d-9g6,hold_slack_ns,0.003304
vireo_d2d-9g6,max_delays_ns,0.833333
vireo_d2d-9g6,period_ns,0.833333
vireo_d2d-9g6,power_mw,156.098
vireo_d2d-9g6,setup_slack_ns,0.005668
vireo_d2d-9g6,synth_cells,47743
vireo_d2d-9g6,timed_endpoints,45465
vireo_d2d-9g6,wire_length_um,393699
vireo_d2d-eco1,bench_far_limit12_width1_rx_cycles_per_1000_beats,6754
vireo_d2d-eco1,bench_far_limit12_width2_rx_cycles_per_1000_beats,2611
vireo_d2d-eco1,bench_far_limit16_width1_rx_cycles_per_1000_beats,4530
vireo_d2d-eco1,bench_far_limit16_width2_rx_cycles_per_1000_beats,2062
vireo_d2d-eco1,bench_rx_cycles_per_1000_beats,2062
vireo_d2d-eco1,bench_tx_cycles_per_1000_beats,1032
vireo_d2d-eco1,bench_tx_latency_cycles,9
vireo_d2d-eco1,cell_area_um2,7510.48
vireo_d2d-eco1,core_area_um2,26761.9
vireo_d2d-eco1,die_area_um2,27483.3
vireo_d2d-eco1,excepted_endpoints,901
vireo_d2d-eco1,exceptions,10
vireo_d2d-eco1,hold_slack_ns,0.003931
vireo_d2d-eco1,max_delays_ns,5.88235
vireo_d2d-eco1,period_ns,0.941176
vireo_d2d-eco1,power_mw,138.561
vireo_d2d-eco1,setup_slack_ns,0.010459
vireo_d2d-eco1,synth_cells,48057
vireo_d2d-eco1,timed_endpoints,45378
vireo_d2d-eco1,wire_length_um,389597
vireo_d2d-s,bench_far_limit12_width1_rx_cycles_per_1000_beats,8220
vireo_d2d-s,bench_far_limit12_width2_rx_cycles_per_1000_beats,2562
vireo_d2d-s,bench_far_limit16_width1_rx_cycles_per_1000_beats,5500
vireo_d2d-s,bench_far_limit16_width2_rx_cycles_per_1000_beats,2078
vireo_d2d-s,bench_rx_cycles_per_1000_beats,2062
vireo_d2d-s,bench_tx_cycles_per_1000_beats,1032
vireo_d2d-s,bench_tx_latency_cycles,9
vireo_d2d-s,cell_area_um2,7501.91
vireo_d2d-s,core_area_um2,26761.9
vireo_d2d-s,die_area_um2,27483.3
vireo_d2d-s,excepted_endpoints,66
vireo_d2d-s,exceptions,9
vireo_d2d-s,hold_slack_ns,0.003475
vireo_d2d-s,max_delays_ns,0.833333
vireo_d2d-s,period_ns,0.833333
vireo_d2d-s,power_mw,155.325
vireo_d2d-s,setup_slack_ns,0.00513
vireo_d2d-s,synth_cells,47743
vireo_d2d-s,timed_endpoints,45465
vireo_d2d-s,wire_length_um,361831
