name,figure,value
sca_hash_lane,bench_cycles_per_ctu,525
sca_hash_lane,bench_latency_cycles,310
sca_hash_lane,cell_area_um2,3914.32
sca_hash_lane,core_area_um2,9195.9
sca_hash_lane,die_area_um2,9587.81
sca_hash_lane,excepted_endpoints,0
sca_hash_lane,exceptions,1
sca_hash_lane,hold_slack_ns,-0.003142
sca_hash_lane,period_ns,1
sca_hash_lane,power_mw,69.6308
sca_hash_lane,setup_slack_ns,-0.155586
sca_hash_lane,synth_cells,23307
sca_hash_lane,timed_endpoints,17910
sca_hash_lane,wire_length_um,212669
