name,figure,value
sca_hash_lane,bench_cycles_per_ctu,525
sca_hash_lane,bench_latency_cycles,310
sca_hash_lane,cell_area_um2,4003.92
sca_hash_lane,core_area_um2,9195.9
sca_hash_lane,die_area_um2,9587.81
sca_hash_lane,excepted_endpoints,0
sca_hash_lane,exceptions,1
sca_hash_lane,hold_slack_ns,0.005558
sca_hash_lane,period_ns,1
sca_hash_lane,power_mw,69.6886
sca_hash_lane,setup_slack_ns,-0.098875
sca_hash_lane,synth_cells,23307
sca_hash_lane,timed_endpoints,17910
sca_hash_lane,wire_length_um,221247
sca_stats,bench_cycles_per_ctu,525
sca_stats,bench_latency_cycles,310
sca_stats,cell_area_um2,6420.07
sca_stats,core_area_um2,11646.7
sca_stats,die_area_um2,12093.7
sca_stats,excepted_endpoints,0
sca_stats,exceptions,1
sca_stats,hold_slack_ns,0.002339
sca_stats,period_ns,1
sca_stats,power_mw,28.0298
sca_stats,setup_slack_ns,0.017912
sca_stats,synth_cells,40772
sca_stats,timed_endpoints,27106
sca_stats,wire_length_um,238331
