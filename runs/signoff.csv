name,figure,value
classifier,bench_latency_cycles,17
classifier,bench_lookups_per_cycle,1
classifier,bench_peak_from_ns,497832
classifier,bench_peak_to_ns,501604
classifier,cell_area_um2,4423.28
classifier,core_area_um2,126633
classifier,die_area_um2,126633
classifier,excepted_endpoints,9246
classifier,exceptions,26
classifier,hold_slack_ns,0.017044
classifier,lookup_rate_gps,1.06045
classifier,max_delays_ns,0.943
classifier,period_ns,0.943
classifier,power_mw,133.893
classifier,setup_slack_ns,0.078356
classifier,synth_cells,16914
classifier,timed_endpoints,40692
classifier,wire_length_um,765327
classifier_1g2,bench_latency_cycles,17
classifier_1g2,bench_lookups_per_cycle,1
classifier_1g2,bench_peak_from_ns,481645
classifier_1g2,bench_peak_to_ns,484977
classifier_1g2,cell_area_um2,4632.88
classifier_1g2,core_area_um2,126633
classifier_1g2,die_area_um2,126633
classifier_1g2,excepted_endpoints,9246
classifier_1g2,exceptions,26
classifier_1g2,hold_slack_ns,0.015479
classifier_1g2,lookup_rate_gps,1.20048
classifier_1g2,max_delays_ns,0.833
classifier_1g2,period_ns,0.833
classifier_1g2,power_mw,153.99
classifier_1g2,setup_slack_ns,0.004889
classifier_1g2,synth_cells,17235
classifier_1g2,timed_endpoints,40692
classifier_1g2,wire_length_um,772343
classifier_2k,bench_latency_cycles,17
classifier_2k,bench_lookups_per_cycle,1
classifier_2k,bench_peak_from_ns,328937
classifier_2k,bench_peak_to_ns,332709
classifier_2k,cell_area_um2,4544.79
classifier_2k,core_area_um2,96593.8
classifier_2k,die_area_um2,96593.8
classifier_2k,excepted_endpoints,9246
classifier_2k,exceptions,26
classifier_2k,hold_slack_ns,0.016045
classifier_2k,lookup_rate_gps,1.06045
classifier_2k,max_delays_ns,0.943
classifier_2k,period_ns,0.943
classifier_2k,power_mw,107.79
classifier_2k,setup_slack_ns,0.063892
classifier_2k,synth_cells,16324
classifier_2k,timed_endpoints,40680
classifier_2k,wire_length_um,713118
field_tree,bench_latency_cycles,17
field_tree,bench_lookups_per_cycle,1
field_tree,bench_peak_from_ns,497832
field_tree,bench_peak_to_ns,501604
field_tree,cell_area_um2,3328.13
field_tree,core_area_um2,19864.1
field_tree,die_area_um2,20169.7
field_tree,excepted_endpoints,0
field_tree,exceptions,4
field_tree,hold_slack_ns,0.017397
field_tree,period_ns,0.943
field_tree,power_mw,22.9377
field_tree,setup_slack_ns,0.078571
field_tree,synth_cells,14292
field_tree,timed_endpoints,33772
field_tree,wire_length_um,190836
field_tree_1g2,bench_latency_cycles,17
field_tree_1g2,bench_lookups_per_cycle,1
field_tree_1g2,bench_peak_from_ns,481645
field_tree_1g2,bench_peak_to_ns,484977
field_tree_1g2,cell_area_um2,3427.76
field_tree_1g2,core_area_um2,19864.1
field_tree_1g2,die_area_um2,20169.7
field_tree_1g2,excepted_endpoints,0
field_tree_1g2,exceptions,4
field_tree_1g2,hold_slack_ns,0.017397
field_tree_1g2,period_ns,0.833
field_tree_1g2,power_mw,26.2848
field_tree_1g2,setup_slack_ns,0.029065
field_tree_1g2,synth_cells,15135
field_tree_1g2,timed_endpoints,33772
field_tree_1g2,wire_length_um,193026
field_tree_2k,bench_latency_cycles,17
field_tree_2k,bench_lookups_per_cycle,1
field_tree_2k,bench_peak_from_ns,328937
field_tree_2k,bench_peak_to_ns,332709
field_tree_2k,cell_area_um2,3095.61
field_tree_2k,core_area_um2,14113.4
field_tree_2k,die_area_um2,14371.2
field_tree_2k,excepted_endpoints,0
field_tree_2k,exceptions,4
field_tree_2k,hold_slack_ns,0.017845
field_tree_2k,period_ns,0.943
field_tree_2k,power_mw,16.5044
field_tree_2k,setup_slack_ns,0.076171
field_tree_2k,synth_cells,12664
field_tree_2k,timed_endpoints,31777
field_tree_2k,wire_length_um,150539
