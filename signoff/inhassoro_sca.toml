include = "signoff/inhassoro_sca.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/inhassoro_sca/1_synth.v"
odb = "build/inhassoro_sca/final.odb"
gds = "build/inhassoro_sca/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/inhassoro_sca.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inhassoro_sca.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Hardened partitions
# The abstract and the timing views are written from the routed partitions,
# the views one corner a session.
[[macro]]
name = "sca_hash_lane"
lef = "build/views/sca_hash_lane.lef"
gds = "build/sca_hash_lane/final.gds"
lib = { slow = "build/views/sca_hash_lane_ss.lib", typical = "build/views/sca_hash_lane_tt.lib", fast = "build/views/sca_hash_lane_ff.lib" }

[[macro]]
name = "sca_stats"
lef = "build/views/sca_stats.lef"
gds = "build/sca_stats/final.gds"
lib = { slow = "build/views/sca_stats_ss.lib", typical = "build/views/sca_stats_tt.lib", fast = "build/views/sca_stats_ff.lib" }

# Supply bumps on the M9 straps, each rail's 50 um or more apart
# Written by 'make power-sources' (flow/scripts/power_sources.tcl) from the
# top's power grid: VDD has 61 M9 straps and 28 bumps; VSS has 62 M9 straps and 28 bumps.
[power]
sources.VDD = [["M9", 19.864, 37.000], ["M9", 19.864, 41.000], ["M9", 19.864, 45.000], ["M9", 19.864, 49.000], ["M9", 19.864, 53.000], ["M9", 25.864, 37.000], ["M9", 25.864, 41.000], ["M9", 25.864, 45.000], ["M9", 25.864, 49.000], ["M9", 25.864, 53.000], ["M9", 31.864, 37.000], ["M9", 31.864, 41.000], ["M9", 31.864, 45.000], ["M9", 31.864, 49.000], ["M9", 31.864, 53.000], ["M9", 19.864, 87.000], ["M9", 19.864, 91.000], ["M9", 19.864, 95.000], ["M9", 19.864, 99.000], ["M9", 19.864, 103.000], ["M9", 25.864, 87.000], ["M9", 25.864, 91.000], ["M9", 25.864, 95.000], ["M9", 25.864, 99.000], ["M9", 25.864, 103.000], ["M9", 31.864, 87.000], ["M9", 31.864, 91.000], ["M9", 31.864, 95.000], ["M9", 31.864, 99.000], ["M9", 31.864, 103.000], ["M9", 19.864, 137.000], ["M9", 19.864, 141.000], ["M9", 19.864, 145.000], ["M9", 19.864, 149.000], ["M9", 19.864, 153.000], ["M9", 25.864, 137.000], ["M9", 25.864, 141.000], ["M9", 25.864, 145.000], ["M9", 25.864, 149.000], ["M9", 25.864, 153.000], ["M9", 31.864, 137.000], ["M9", 31.864, 141.000], ["M9", 31.864, 145.000], ["M9", 31.864, 149.000], ["M9", 31.864, 153.000], ["M9", 67.864, 12.000], ["M9", 67.864, 16.000], ["M9", 67.864, 20.000], ["M9", 67.864, 24.000], ["M9", 67.864, 28.000], ["M9", 73.864, 12.000], ["M9", 73.864, 16.000], ["M9", 73.864, 20.000], ["M9", 73.864, 24.000], ["M9", 73.864, 28.000], ["M9", 79.864, 12.000], ["M9", 79.864, 16.000], ["M9", 79.864, 20.000], ["M9", 79.864, 24.000], ["M9", 79.864, 28.000], ["M9", 67.864, 62.000], ["M9", 67.864, 66.000], ["M9", 67.864, 70.000], ["M9", 67.864, 74.000], ["M9", 67.864, 78.000], ["M9", 73.864, 62.000], ["M9", 73.864, 66.000], ["M9", 73.864, 70.000], ["M9", 73.864, 74.000], ["M9", 73.864, 78.000], ["M9", 79.864, 62.000], ["M9", 79.864, 66.000], ["M9", 79.864, 70.000], ["M9", 79.864, 74.000], ["M9", 79.864, 78.000], ["M9", 67.864, 112.000], ["M9", 67.864, 116.000], ["M9", 67.864, 120.000], ["M9", 67.864, 124.000], ["M9", 67.864, 128.000], ["M9", 73.864, 112.000], ["M9", 73.864, 116.000], ["M9", 73.864, 120.000], ["M9", 73.864, 124.000], ["M9", 73.864, 128.000], ["M9", 79.864, 112.000], ["M9", 79.864, 116.000], ["M9", 79.864, 120.000], ["M9", 79.864, 124.000], ["M9", 79.864, 128.000], ["M9", 67.864, 162.000], ["M9", 67.864, 166.000], ["M9", 67.864, 170.000], ["M9", 67.864, 174.000], ["M9", 67.864, 178.000], ["M9", 73.864, 162.000], ["M9", 73.864, 166.000], ["M9", 73.864, 170.000], ["M9", 73.864, 174.000], ["M9", 73.864, 178.000], ["M9", 79.864, 162.000], ["M9", 79.864, 166.000], ["M9", 79.864, 170.000], ["M9", 79.864, 174.000], ["M9", 79.864, 178.000], ["M9", 115.864, 37.000], ["M9", 115.864, 41.000], ["M9", 115.864, 45.000], ["M9", 115.864, 49.000], ["M9", 115.864, 53.000], ["M9", 121.864, 37.000], ["M9", 121.864, 41.000], ["M9", 121.864, 45.000], ["M9", 121.864, 49.000], ["M9", 121.864, 53.000], ["M9", 127.864, 37.000], ["M9", 127.864, 41.000], ["M9", 127.864, 45.000], ["M9", 127.864, 49.000], ["M9", 127.864, 53.000], ["M9", 115.864, 87.000], ["M9", 115.864, 91.000], ["M9", 115.864, 95.000], ["M9", 115.864, 99.000], ["M9", 115.864, 103.000], ["M9", 121.864, 87.000], ["M9", 121.864, 91.000], ["M9", 121.864, 95.000], ["M9", 121.864, 99.000], ["M9", 121.864, 103.000], ["M9", 127.864, 87.000], ["M9", 127.864, 91.000], ["M9", 127.864, 95.000], ["M9", 127.864, 99.000], ["M9", 127.864, 103.000], ["M9", 115.864, 137.000], ["M9", 115.864, 141.000], ["M9", 115.864, 145.000], ["M9", 115.864, 149.000], ["M9", 115.864, 153.000], ["M9", 121.864, 137.000], ["M9", 121.864, 141.000], ["M9", 121.864, 145.000], ["M9", 121.864, 149.000], ["M9", 121.864, 153.000], ["M9", 127.864, 137.000], ["M9", 127.864, 141.000], ["M9", 127.864, 145.000], ["M9", 127.864, 149.000], ["M9", 127.864, 153.000], ["M9", 163.864, 12.000], ["M9", 163.864, 16.000], ["M9", 163.864, 20.000], ["M9", 163.864, 24.000], ["M9", 163.864, 28.000], ["M9", 169.864, 12.000], ["M9", 169.864, 16.000], ["M9", 169.864, 20.000], ["M9", 169.864, 24.000], ["M9", 169.864, 28.000], ["M9", 175.864, 12.000], ["M9", 175.864, 16.000], ["M9", 175.864, 20.000], ["M9", 175.864, 24.000], ["M9", 175.864, 28.000], ["M9", 163.864, 62.000], ["M9", 163.864, 66.000], ["M9", 163.864, 70.000], ["M9", 163.864, 74.000], ["M9", 163.864, 78.000], ["M9", 169.864, 62.000], ["M9", 169.864, 66.000], ["M9", 169.864, 70.000], ["M9", 169.864, 74.000], ["M9", 169.864, 78.000], ["M9", 175.864, 62.000], ["M9", 175.864, 66.000], ["M9", 175.864, 70.000], ["M9", 175.864, 74.000], ["M9", 175.864, 78.000], ["M9", 163.864, 112.000], ["M9", 163.864, 116.000], ["M9", 163.864, 120.000], ["M9", 163.864, 124.000], ["M9", 163.864, 128.000], ["M9", 169.864, 112.000], ["M9", 169.864, 116.000], ["M9", 169.864, 120.000], ["M9", 169.864, 124.000], ["M9", 169.864, 128.000], ["M9", 175.864, 112.000], ["M9", 175.864, 116.000], ["M9", 175.864, 120.000], ["M9", 175.864, 124.000], ["M9", 175.864, 128.000], ["M9", 163.864, 162.000], ["M9", 163.864, 166.000], ["M9", 163.864, 170.000], ["M9", 163.864, 174.000], ["M9", 163.864, 178.000], ["M9", 169.864, 162.000], ["M9", 169.864, 166.000], ["M9", 169.864, 170.000], ["M9", 169.864, 174.000], ["M9", 169.864, 178.000], ["M9", 175.864, 162.000], ["M9", 175.864, 166.000], ["M9", 175.864, 170.000], ["M9", 175.864, 174.000], ["M9", 175.864, 178.000], ["M9", 211.864, 37.000], ["M9", 211.864, 41.000], ["M9", 211.864, 45.000], ["M9", 211.864, 49.000], ["M9", 211.864, 53.000], ["M9", 217.864, 37.000], ["M9", 217.864, 41.000], ["M9", 217.864, 45.000], ["M9", 217.864, 49.000], ["M9", 217.864, 53.000], ["M9", 223.864, 37.000], ["M9", 223.864, 41.000], ["M9", 223.864, 45.000], ["M9", 223.864, 49.000], ["M9", 223.864, 53.000], ["M9", 211.864, 87.000], ["M9", 211.864, 91.000], ["M9", 211.864, 95.000], ["M9", 211.864, 99.000], ["M9", 211.864, 103.000], ["M9", 217.864, 87.000], ["M9", 217.864, 91.000], ["M9", 217.864, 95.000], ["M9", 217.864, 99.000], ["M9", 217.864, 103.000], ["M9", 223.864, 87.000], ["M9", 223.864, 91.000], ["M9", 223.864, 95.000], ["M9", 223.864, 99.000], ["M9", 223.864, 103.000], ["M9", 211.864, 137.000], ["M9", 211.864, 141.000], ["M9", 211.864, 145.000], ["M9", 211.864, 149.000], ["M9", 211.864, 153.000], ["M9", 217.864, 137.000], ["M9", 217.864, 141.000], ["M9", 217.864, 145.000], ["M9", 217.864, 149.000], ["M9", 217.864, 153.000], ["M9", 223.864, 137.000], ["M9", 223.864, 141.000], ["M9", 223.864, 145.000], ["M9", 223.864, 149.000], ["M9", 223.864, 153.000], ["M9", 259.864, 12.000], ["M9", 259.864, 16.000], ["M9", 259.864, 20.000], ["M9", 259.864, 24.000], ["M9", 259.864, 28.000], ["M9", 265.864, 12.000], ["M9", 265.864, 16.000], ["M9", 265.864, 20.000], ["M9", 265.864, 24.000], ["M9", 265.864, 28.000], ["M9", 271.864, 12.000], ["M9", 271.864, 16.000], ["M9", 271.864, 20.000], ["M9", 271.864, 24.000], ["M9", 271.864, 28.000], ["M9", 259.864, 62.000], ["M9", 259.864, 66.000], ["M9", 259.864, 70.000], ["M9", 259.864, 74.000], ["M9", 259.864, 78.000], ["M9", 265.864, 62.000], ["M9", 265.864, 66.000], ["M9", 265.864, 70.000], ["M9", 265.864, 74.000], ["M9", 265.864, 78.000], ["M9", 271.864, 62.000], ["M9", 271.864, 66.000], ["M9", 271.864, 70.000], ["M9", 271.864, 74.000], ["M9", 271.864, 78.000], ["M9", 259.864, 112.000], ["M9", 259.864, 116.000], ["M9", 259.864, 120.000], ["M9", 259.864, 124.000], ["M9", 259.864, 128.000], ["M9", 265.864, 112.000], ["M9", 265.864, 116.000], ["M9", 265.864, 120.000], ["M9", 265.864, 124.000], ["M9", 265.864, 128.000], ["M9", 271.864, 112.000], ["M9", 271.864, 116.000], ["M9", 271.864, 120.000], ["M9", 271.864, 124.000], ["M9", 271.864, 128.000], ["M9", 259.864, 162.000], ["M9", 259.864, 166.000], ["M9", 259.864, 170.000], ["M9", 259.864, 174.000], ["M9", 259.864, 178.000], ["M9", 265.864, 162.000], ["M9", 265.864, 166.000], ["M9", 265.864, 170.000], ["M9", 265.864, 174.000], ["M9", 265.864, 178.000], ["M9", 271.864, 162.000], ["M9", 271.864, 166.000], ["M9", 271.864, 170.000], ["M9", 271.864, 174.000], ["M9", 271.864, 178.000], ["M9", 307.864, 37.000], ["M9", 307.864, 41.000], ["M9", 307.864, 45.000], ["M9", 307.864, 49.000], ["M9", 307.864, 53.000], ["M9", 313.864, 37.000], ["M9", 313.864, 41.000], ["M9", 313.864, 45.000], ["M9", 313.864, 49.000], ["M9", 313.864, 53.000], ["M9", 319.864, 37.000], ["M9", 319.864, 41.000], ["M9", 319.864, 45.000], ["M9", 319.864, 49.000], ["M9", 319.864, 53.000], ["M9", 307.864, 87.000], ["M9", 307.864, 91.000], ["M9", 307.864, 95.000], ["M9", 307.864, 99.000], ["M9", 307.864, 103.000], ["M9", 313.864, 87.000], ["M9", 313.864, 91.000], ["M9", 313.864, 95.000], ["M9", 313.864, 99.000], ["M9", 313.864, 103.000], ["M9", 319.864, 87.000], ["M9", 319.864, 91.000], ["M9", 319.864, 95.000], ["M9", 319.864, 99.000], ["M9", 319.864, 103.000], ["M9", 307.864, 137.000], ["M9", 307.864, 141.000], ["M9", 307.864, 145.000], ["M9", 307.864, 149.000], ["M9", 307.864, 153.000], ["M9", 313.864, 137.000], ["M9", 313.864, 141.000], ["M9", 313.864, 145.000], ["M9", 313.864, 149.000], ["M9", 313.864, 153.000], ["M9", 319.864, 137.000], ["M9", 319.864, 141.000], ["M9", 319.864, 145.000], ["M9", 319.864, 149.000], ["M9", 319.864, 153.000], ["M9", 355.864, 12.000], ["M9", 355.864, 16.000], ["M9", 355.864, 20.000], ["M9", 355.864, 24.000], ["M9", 355.864, 28.000], ["M9", 361.864, 12.000], ["M9", 361.864, 16.000], ["M9", 361.864, 20.000], ["M9", 361.864, 24.000], ["M9", 361.864, 28.000], ["M9", 367.864, 12.000], ["M9", 367.864, 16.000], ["M9", 367.864, 20.000], ["M9", 367.864, 24.000], ["M9", 367.864, 28.000], ["M9", 355.864, 62.000], ["M9", 355.864, 66.000], ["M9", 355.864, 70.000], ["M9", 355.864, 74.000], ["M9", 355.864, 78.000], ["M9", 361.864, 62.000], ["M9", 361.864, 66.000], ["M9", 361.864, 70.000], ["M9", 361.864, 74.000], ["M9", 361.864, 78.000], ["M9", 367.864, 62.000], ["M9", 367.864, 66.000], ["M9", 367.864, 70.000], ["M9", 367.864, 74.000], ["M9", 367.864, 78.000], ["M9", 355.864, 112.000], ["M9", 355.864, 116.000], ["M9", 355.864, 120.000], ["M9", 355.864, 124.000], ["M9", 355.864, 128.000], ["M9", 361.864, 112.000], ["M9", 361.864, 116.000], ["M9", 361.864, 120.000], ["M9", 361.864, 124.000], ["M9", 361.864, 128.000], ["M9", 367.864, 112.000], ["M9", 367.864, 116.000], ["M9", 367.864, 120.000], ["M9", 367.864, 124.000], ["M9", 367.864, 128.000], ["M9", 355.864, 162.000], ["M9", 355.864, 166.000], ["M9", 355.864, 170.000], ["M9", 355.864, 174.000], ["M9", 355.864, 178.000], ["M9", 361.864, 162.000], ["M9", 361.864, 166.000], ["M9", 361.864, 170.000], ["M9", 361.864, 174.000], ["M9", 361.864, 178.000], ["M9", 367.864, 162.000], ["M9", 367.864, 166.000], ["M9", 367.864, 170.000], ["M9", 367.864, 174.000], ["M9", 367.864, 178.000]]
sources.VSS = [["M9", 22.864, 12.000], ["M9", 22.864, 16.000], ["M9", 22.864, 20.000], ["M9", 22.864, 24.000], ["M9", 22.864, 28.000], ["M9", 28.864, 12.000], ["M9", 28.864, 16.000], ["M9", 28.864, 20.000], ["M9", 28.864, 24.000], ["M9", 28.864, 28.000], ["M9", 34.864, 12.000], ["M9", 34.864, 16.000], ["M9", 34.864, 20.000], ["M9", 34.864, 24.000], ["M9", 34.864, 28.000], ["M9", 22.864, 62.000], ["M9", 22.864, 66.000], ["M9", 22.864, 70.000], ["M9", 22.864, 74.000], ["M9", 22.864, 78.000], ["M9", 28.864, 62.000], ["M9", 28.864, 66.000], ["M9", 28.864, 70.000], ["M9", 28.864, 74.000], ["M9", 28.864, 78.000], ["M9", 34.864, 62.000], ["M9", 34.864, 66.000], ["M9", 34.864, 70.000], ["M9", 34.864, 74.000], ["M9", 34.864, 78.000], ["M9", 22.864, 112.000], ["M9", 22.864, 116.000], ["M9", 22.864, 120.000], ["M9", 22.864, 124.000], ["M9", 22.864, 128.000], ["M9", 28.864, 112.000], ["M9", 28.864, 116.000], ["M9", 28.864, 120.000], ["M9", 28.864, 124.000], ["M9", 28.864, 128.000], ["M9", 34.864, 112.000], ["M9", 34.864, 116.000], ["M9", 34.864, 120.000], ["M9", 34.864, 124.000], ["M9", 34.864, 128.000], ["M9", 22.864, 162.000], ["M9", 22.864, 166.000], ["M9", 22.864, 170.000], ["M9", 22.864, 174.000], ["M9", 22.864, 178.000], ["M9", 28.864, 162.000], ["M9", 28.864, 166.000], ["M9", 28.864, 170.000], ["M9", 28.864, 174.000], ["M9", 28.864, 178.000], ["M9", 34.864, 162.000], ["M9", 34.864, 166.000], ["M9", 34.864, 170.000], ["M9", 34.864, 174.000], ["M9", 34.864, 178.000], ["M9", 70.864, 37.000], ["M9", 70.864, 41.000], ["M9", 70.864, 45.000], ["M9", 70.864, 49.000], ["M9", 70.864, 53.000], ["M9", 76.864, 37.000], ["M9", 76.864, 41.000], ["M9", 76.864, 45.000], ["M9", 76.864, 49.000], ["M9", 76.864, 53.000], ["M9", 82.864, 37.000], ["M9", 82.864, 41.000], ["M9", 82.864, 45.000], ["M9", 82.864, 49.000], ["M9", 82.864, 53.000], ["M9", 70.864, 87.000], ["M9", 70.864, 91.000], ["M9", 70.864, 95.000], ["M9", 70.864, 99.000], ["M9", 70.864, 103.000], ["M9", 76.864, 87.000], ["M9", 76.864, 91.000], ["M9", 76.864, 95.000], ["M9", 76.864, 99.000], ["M9", 76.864, 103.000], ["M9", 82.864, 87.000], ["M9", 82.864, 91.000], ["M9", 82.864, 95.000], ["M9", 82.864, 99.000], ["M9", 82.864, 103.000], ["M9", 70.864, 137.000], ["M9", 70.864, 141.000], ["M9", 70.864, 145.000], ["M9", 70.864, 149.000], ["M9", 70.864, 153.000], ["M9", 76.864, 137.000], ["M9", 76.864, 141.000], ["M9", 76.864, 145.000], ["M9", 76.864, 149.000], ["M9", 76.864, 153.000], ["M9", 82.864, 137.000], ["M9", 82.864, 141.000], ["M9", 82.864, 145.000], ["M9", 82.864, 149.000], ["M9", 82.864, 153.000], ["M9", 118.864, 12.000], ["M9", 118.864, 16.000], ["M9", 118.864, 20.000], ["M9", 118.864, 24.000], ["M9", 118.864, 28.000], ["M9", 124.864, 12.000], ["M9", 124.864, 16.000], ["M9", 124.864, 20.000], ["M9", 124.864, 24.000], ["M9", 124.864, 28.000], ["M9", 130.864, 12.000], ["M9", 130.864, 16.000], ["M9", 130.864, 20.000], ["M9", 130.864, 24.000], ["M9", 130.864, 28.000], ["M9", 118.864, 62.000], ["M9", 118.864, 66.000], ["M9", 118.864, 70.000], ["M9", 118.864, 74.000], ["M9", 118.864, 78.000], ["M9", 124.864, 62.000], ["M9", 124.864, 66.000], ["M9", 124.864, 70.000], ["M9", 124.864, 74.000], ["M9", 124.864, 78.000], ["M9", 130.864, 62.000], ["M9", 130.864, 66.000], ["M9", 130.864, 70.000], ["M9", 130.864, 74.000], ["M9", 130.864, 78.000], ["M9", 118.864, 112.000], ["M9", 118.864, 116.000], ["M9", 118.864, 120.000], ["M9", 118.864, 124.000], ["M9", 118.864, 128.000], ["M9", 124.864, 112.000], ["M9", 124.864, 116.000], ["M9", 124.864, 120.000], ["M9", 124.864, 124.000], ["M9", 124.864, 128.000], ["M9", 130.864, 112.000], ["M9", 130.864, 116.000], ["M9", 130.864, 120.000], ["M9", 130.864, 124.000], ["M9", 130.864, 128.000], ["M9", 118.864, 162.000], ["M9", 118.864, 166.000], ["M9", 118.864, 170.000], ["M9", 118.864, 174.000], ["M9", 118.864, 178.000], ["M9", 124.864, 162.000], ["M9", 124.864, 166.000], ["M9", 124.864, 170.000], ["M9", 124.864, 174.000], ["M9", 124.864, 178.000], ["M9", 130.864, 162.000], ["M9", 130.864, 166.000], ["M9", 130.864, 170.000], ["M9", 130.864, 174.000], ["M9", 130.864, 178.000], ["M9", 166.864, 37.000], ["M9", 166.864, 41.000], ["M9", 166.864, 45.000], ["M9", 166.864, 49.000], ["M9", 166.864, 53.000], ["M9", 172.864, 37.000], ["M9", 172.864, 41.000], ["M9", 172.864, 45.000], ["M9", 172.864, 49.000], ["M9", 172.864, 53.000], ["M9", 178.864, 37.000], ["M9", 178.864, 41.000], ["M9", 178.864, 45.000], ["M9", 178.864, 49.000], ["M9", 178.864, 53.000], ["M9", 166.864, 87.000], ["M9", 166.864, 91.000], ["M9", 166.864, 95.000], ["M9", 166.864, 99.000], ["M9", 166.864, 103.000], ["M9", 172.864, 87.000], ["M9", 172.864, 91.000], ["M9", 172.864, 95.000], ["M9", 172.864, 99.000], ["M9", 172.864, 103.000], ["M9", 178.864, 87.000], ["M9", 178.864, 91.000], ["M9", 178.864, 95.000], ["M9", 178.864, 99.000], ["M9", 178.864, 103.000], ["M9", 166.864, 137.000], ["M9", 166.864, 141.000], ["M9", 166.864, 145.000], ["M9", 166.864, 149.000], ["M9", 166.864, 153.000], ["M9", 172.864, 137.000], ["M9", 172.864, 141.000], ["M9", 172.864, 145.000], ["M9", 172.864, 149.000], ["M9", 172.864, 153.000], ["M9", 178.864, 137.000], ["M9", 178.864, 141.000], ["M9", 178.864, 145.000], ["M9", 178.864, 149.000], ["M9", 178.864, 153.000], ["M9", 214.864, 12.000], ["M9", 214.864, 16.000], ["M9", 214.864, 20.000], ["M9", 214.864, 24.000], ["M9", 214.864, 28.000], ["M9", 220.864, 12.000], ["M9", 220.864, 16.000], ["M9", 220.864, 20.000], ["M9", 220.864, 24.000], ["M9", 220.864, 28.000], ["M9", 226.864, 12.000], ["M9", 226.864, 16.000], ["M9", 226.864, 20.000], ["M9", 226.864, 24.000], ["M9", 226.864, 28.000], ["M9", 214.864, 62.000], ["M9", 214.864, 66.000], ["M9", 214.864, 70.000], ["M9", 214.864, 74.000], ["M9", 214.864, 78.000], ["M9", 220.864, 62.000], ["M9", 220.864, 66.000], ["M9", 220.864, 70.000], ["M9", 220.864, 74.000], ["M9", 220.864, 78.000], ["M9", 226.864, 62.000], ["M9", 226.864, 66.000], ["M9", 226.864, 70.000], ["M9", 226.864, 74.000], ["M9", 226.864, 78.000], ["M9", 214.864, 112.000], ["M9", 214.864, 116.000], ["M9", 214.864, 120.000], ["M9", 214.864, 124.000], ["M9", 214.864, 128.000], ["M9", 220.864, 112.000], ["M9", 220.864, 116.000], ["M9", 220.864, 120.000], ["M9", 220.864, 124.000], ["M9", 220.864, 128.000], ["M9", 226.864, 112.000], ["M9", 226.864, 116.000], ["M9", 226.864, 120.000], ["M9", 226.864, 124.000], ["M9", 226.864, 128.000], ["M9", 214.864, 162.000], ["M9", 214.864, 166.000], ["M9", 214.864, 170.000], ["M9", 214.864, 174.000], ["M9", 214.864, 178.000], ["M9", 220.864, 162.000], ["M9", 220.864, 166.000], ["M9", 220.864, 170.000], ["M9", 220.864, 174.000], ["M9", 220.864, 178.000], ["M9", 226.864, 162.000], ["M9", 226.864, 166.000], ["M9", 226.864, 170.000], ["M9", 226.864, 174.000], ["M9", 226.864, 178.000], ["M9", 262.864, 37.000], ["M9", 262.864, 41.000], ["M9", 262.864, 45.000], ["M9", 262.864, 49.000], ["M9", 262.864, 53.000], ["M9", 268.864, 37.000], ["M9", 268.864, 41.000], ["M9", 268.864, 45.000], ["M9", 268.864, 49.000], ["M9", 268.864, 53.000], ["M9", 274.864, 37.000], ["M9", 274.864, 41.000], ["M9", 274.864, 45.000], ["M9", 274.864, 49.000], ["M9", 274.864, 53.000], ["M9", 262.864, 87.000], ["M9", 262.864, 91.000], ["M9", 262.864, 95.000], ["M9", 262.864, 99.000], ["M9", 262.864, 103.000], ["M9", 268.864, 87.000], ["M9", 268.864, 91.000], ["M9", 268.864, 95.000], ["M9", 268.864, 99.000], ["M9", 268.864, 103.000], ["M9", 274.864, 87.000], ["M9", 274.864, 91.000], ["M9", 274.864, 95.000], ["M9", 274.864, 99.000], ["M9", 274.864, 103.000], ["M9", 262.864, 137.000], ["M9", 262.864, 141.000], ["M9", 262.864, 145.000], ["M9", 262.864, 149.000], ["M9", 262.864, 153.000], ["M9", 268.864, 137.000], ["M9", 268.864, 141.000], ["M9", 268.864, 145.000], ["M9", 268.864, 149.000], ["M9", 268.864, 153.000], ["M9", 274.864, 137.000], ["M9", 274.864, 141.000], ["M9", 274.864, 145.000], ["M9", 274.864, 149.000], ["M9", 274.864, 153.000], ["M9", 310.864, 12.000], ["M9", 310.864, 16.000], ["M9", 310.864, 20.000], ["M9", 310.864, 24.000], ["M9", 310.864, 28.000], ["M9", 316.864, 12.000], ["M9", 316.864, 16.000], ["M9", 316.864, 20.000], ["M9", 316.864, 24.000], ["M9", 316.864, 28.000], ["M9", 322.864, 12.000], ["M9", 322.864, 16.000], ["M9", 322.864, 20.000], ["M9", 322.864, 24.000], ["M9", 322.864, 28.000], ["M9", 310.864, 62.000], ["M9", 310.864, 66.000], ["M9", 310.864, 70.000], ["M9", 310.864, 74.000], ["M9", 310.864, 78.000], ["M9", 316.864, 62.000], ["M9", 316.864, 66.000], ["M9", 316.864, 70.000], ["M9", 316.864, 74.000], ["M9", 316.864, 78.000], ["M9", 322.864, 62.000], ["M9", 322.864, 66.000], ["M9", 322.864, 70.000], ["M9", 322.864, 74.000], ["M9", 322.864, 78.000], ["M9", 310.864, 112.000], ["M9", 310.864, 116.000], ["M9", 310.864, 120.000], ["M9", 310.864, 124.000], ["M9", 310.864, 128.000], ["M9", 316.864, 112.000], ["M9", 316.864, 116.000], ["M9", 316.864, 120.000], ["M9", 316.864, 124.000], ["M9", 316.864, 128.000], ["M9", 322.864, 112.000], ["M9", 322.864, 116.000], ["M9", 322.864, 120.000], ["M9", 322.864, 124.000], ["M9", 322.864, 128.000], ["M9", 310.864, 162.000], ["M9", 310.864, 166.000], ["M9", 310.864, 170.000], ["M9", 310.864, 174.000], ["M9", 310.864, 178.000], ["M9", 316.864, 162.000], ["M9", 316.864, 166.000], ["M9", 316.864, 170.000], ["M9", 316.864, 174.000], ["M9", 316.864, 178.000], ["M9", 322.864, 162.000], ["M9", 322.864, 166.000], ["M9", 322.864, 170.000], ["M9", 322.864, 174.000], ["M9", 322.864, 178.000], ["M9", 358.864, 37.000], ["M9", 358.864, 41.000], ["M9", 358.864, 45.000], ["M9", 358.864, 49.000], ["M9", 358.864, 53.000], ["M9", 364.864, 37.000], ["M9", 364.864, 41.000], ["M9", 364.864, 45.000], ["M9", 364.864, 49.000], ["M9", 364.864, 53.000], ["M9", 370.864, 37.000], ["M9", 370.864, 41.000], ["M9", 370.864, 45.000], ["M9", 370.864, 49.000], ["M9", 370.864, 53.000], ["M9", 358.864, 87.000], ["M9", 358.864, 91.000], ["M9", 358.864, 95.000], ["M9", 358.864, 99.000], ["M9", 358.864, 103.000], ["M9", 364.864, 87.000], ["M9", 364.864, 91.000], ["M9", 364.864, 95.000], ["M9", 364.864, 99.000], ["M9", 364.864, 103.000], ["M9", 370.864, 87.000], ["M9", 370.864, 91.000], ["M9", 370.864, 95.000], ["M9", 370.864, 99.000], ["M9", 370.864, 103.000], ["M9", 358.864, 137.000], ["M9", 358.864, 141.000], ["M9", 358.864, 145.000], ["M9", 358.864, 149.000], ["M9", 358.864, 153.000], ["M9", 364.864, 137.000], ["M9", 364.864, 141.000], ["M9", 364.864, 145.000], ["M9", 364.864, 149.000], ["M9", 364.864, 153.000], ["M9", 370.864, 137.000], ["M9", 370.864, 141.000], ["M9", 370.864, 145.000], ["M9", 370.864, 149.000], ["M9", 370.864, 153.000]]

# Clock-domain crossings of the output FIFO and the reset pins
# core_clk and enc_clk are asynchronous (set_max_delay of one core_clk period
# and no hold check between them in the constraints). Every crossing enters
# through sca_sync (two flops) or sca_reset_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.u_read.read_gray", "u_output_fifo.u_read.read_reset", "u_output_fifo.u_write.write_gray", "u_output_fifo.u_write.write_reset"]
reason = "Gray-coded FIFO pointers and each FIFO side's reset flag, each bit through a two-flop sca_sync into the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage"]
reason = "core reset pin, asserted asynchronously and released through sca_reset_sync on core_clk"

[[crossing]]
scheme = "reset"
from = ["enc_rst_n"]
to = ["u_reset.u_enc_sync.stage"]
reason = "enc reset pin, asserted asynchronously and released through sca_reset_sync on enc_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_enc_sync.rst_n_out"]
reason = "the enc domain's released reset reaches the core side of the output FIFO only through sca_sync, so that the core side leaves reset after it has seen the enc side's release"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.u_storage.g_word[*].stored"]
to = ["u_output_fifo.u_read.dec_data"]
reason = "FIFO words written on core_clk and read on enc_clk only after the write pointer's Gray code has crossed through its synchroniser; a word is not written again until the read pointer, crossed back the same way, has passed it"

# The streamed-issue, latency and last-beat release cases run beside the
# design's twelve runs, the most that one bench holds, until they share a run
# with another case
[[extra_bench]]
top = "sca_tb"
files = ["tb/sca_tb.sv"]
plusargs = ["+test=stream_limit", "+test=stream_flip", "+test=bank_fill +latency_limit=340", "+test=single_tail +latency_limit=340", "+test=bank_split +cycles_limit=256", "+test=bank_four", "+test=spread_tail +latency_limit=340", "+test=clash_tail +latency_limit=340", "+test=pair_tail +latency_limit=340", "+test=pair_late +latency_limit=340"]
