name,figure,value
inhassoro_sca,bench_cycles_per_ctu,539
inhassoro_sca,bench_latency_cycles,257
inhassoro_sca,cell_area_um2,5693.23
inhassoro_sca,core_area_um2,68692.1
inhassoro_sca,die_area_um2,69818.4
inhassoro_sca,excepted_endpoints,192
inhassoro_sca,exceptions,8
inhassoro_sca,hold_slack_ns,0.004932
inhassoro_sca,max_delays_ns,1
inhassoro_sca,period_ns,1
inhassoro_sca,power_mw,326.775
inhassoro_sca,setup_slack_ns,0.010195
inhassoro_sca,synth_cells,28003
inhassoro_sca,timed_endpoints,32210
inhassoro_sca,wire_length_um,314584
inhassoro_sca_eco,bench_cycles_per_ctu,539
inhassoro_sca_eco,bench_latency_cycles,257
inhassoro_sca_eco,cell_area_um2,5693.23
inhassoro_sca_eco,core_area_um2,68692.1
inhassoro_sca_eco,die_area_um2,69818.4
inhassoro_sca_eco,excepted_endpoints,192
inhassoro_sca_eco,exceptions,8
inhassoro_sca_eco,hold_slack_ns,0.004932
inhassoro_sca_eco,max_delays_ns,1
inhassoro_sca_eco,period_ns,1
inhassoro_sca_eco,power_mw,327.465
inhassoro_sca_eco,setup_slack_ns,0.010195
inhassoro_sca_eco,synth_cells,28003
inhassoro_sca_eco,timed_endpoints,32210
inhassoro_sca_eco,wire_length_um,314584
sca_hash_lane,bench_cycles_per_ctu,539
sca_hash_lane,bench_latency_cycles,257
sca_hash_lane,cell_area_um2,3980.66
sca_hash_lane,core_area_um2,9264.02
sca_hash_lane,die_area_um2,9657.79
sca_hash_lane,excepted_endpoints,0
sca_hash_lane,exceptions,1
sca_hash_lane,hold_slack_ns,0.008863
sca_hash_lane,period_ns,1
sca_hash_lane,power_mw,69.3993
sca_hash_lane,setup_slack_ns,0.00358
sca_hash_lane,synth_cells,23745
sca_hash_lane,timed_endpoints,17936
sca_hash_lane,wire_length_um,202690
sca_hash_lane_eco,bench_cycles_per_ctu,539
sca_hash_lane_eco,bench_latency_cycles,257
sca_hash_lane_eco,cell_area_um2,3984.61
sca_hash_lane_eco,cells_added_per_estimate,1.025
sca_hash_lane_eco,cells_moved_pct,0
sca_hash_lane_eco,core_area_um2,9264.02
sca_hash_lane_eco,die_area_um2,9657.79
sca_hash_lane_eco,excepted_endpoints,0
sca_hash_lane_eco,exceptions,1
sca_hash_lane_eco,hold_slack_ns,0.008214
sca_hash_lane_eco,period_ns,1
sca_hash_lane_eco,power_mw,69.401
sca_hash_lane_eco,registers_added,2
sca_hash_lane_eco,setup_slack_ns,0.004724
sca_hash_lane_eco,synth_cells,23657
sca_hash_lane_eco,timed_endpoints,17944
sca_hash_lane_eco,wire_length_um,202446
sca_stats,bench_cycles_per_ctu,539
sca_stats,bench_latency_cycles,257
sca_stats,cell_area_um2,6502.67
sca_stats,core_area_um2,11720.9
sca_stats,die_area_um2,12168.8
sca_stats,excepted_endpoints,0
sca_stats,exceptions,1
sca_stats,hold_slack_ns,0.006336
sca_stats,period_ns,1
sca_stats,power_mw,27.7891
sca_stats,setup_slack_ns,0.005237
sca_stats,synth_cells,41051
sca_stats,timed_endpoints,27106
sca_stats,wire_length_um,242102
sca_stats_eco,bench_cycles_per_ctu,539
sca_stats_eco,bench_latency_cycles,257
sca_stats_eco,cell_area_um2,6919.1
sca_stats_eco,cells_added_per_estimate,47.08
sca_stats_eco,cells_moved_pct,0.246255
sca_stats_eco,core_area_um2,11720.9
sca_stats_eco,die_area_um2,12168.8
sca_stats_eco,excepted_endpoints,0
sca_stats_eco,exceptions,1
sca_stats_eco,hold_slack_ns,0.010057
sca_stats_eco,period_ns,1
sca_stats_eco,power_mw,28.4685
sca_stats_eco,registers_added_per_estimate,7.5
sca_stats_eco,setup_slack_ns,0.008058
sca_stats_eco,synth_cells,42375
sca_stats_eco,timed_endpoints,27226
sca_stats_eco,wire_length_um,327621
