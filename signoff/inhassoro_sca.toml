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
# top's power grid: VDD has 17 M9 straps and 24 bumps; VSS has 18 M9 straps and 18 bumps.
[power]
sources.VDD = [["M9", 8.064, 19.000], ["M9", 8.064, 25.000], ["M9", 8.064, 31.000], ["M9", 8.064, 69.000], ["M9", 8.064, 75.000], ["M9", 8.064, 81.000], ["M9", 8.064, 119.000], ["M9", 8.064, 125.000], ["M9", 8.064, 131.000], ["M9", 8.064, 169.000], ["M9", 8.064, 175.000], ["M9", 8.064, 181.000], ["M9", 72.864, 19.000], ["M9", 72.864, 25.000], ["M9", 72.864, 31.000], ["M9", 72.864, 69.000], ["M9", 72.864, 75.000], ["M9", 72.864, 81.000], ["M9", 72.864, 119.000], ["M9", 72.864, 125.000], ["M9", 72.864, 131.000], ["M9", 72.864, 169.000], ["M9", 72.864, 175.000], ["M9", 72.864, 181.000], ["M9", 137.664, 19.000], ["M9", 137.664, 25.000], ["M9", 137.664, 31.000], ["M9", 137.664, 69.000], ["M9", 137.664, 75.000], ["M9", 137.664, 81.000], ["M9", 137.664, 119.000], ["M9", 137.664, 125.000], ["M9", 137.664, 131.000], ["M9", 137.664, 169.000], ["M9", 137.664, 175.000], ["M9", 137.664, 181.000], ["M9", 202.464, 19.000], ["M9", 202.464, 25.000], ["M9", 202.464, 31.000], ["M9", 202.464, 69.000], ["M9", 202.464, 75.000], ["M9", 202.464, 81.000], ["M9", 202.464, 119.000], ["M9", 202.464, 125.000], ["M9", 202.464, 131.000], ["M9", 202.464, 169.000], ["M9", 202.464, 175.000], ["M9", 202.464, 181.000], ["M9", 267.264, 19.000], ["M9", 267.264, 25.000], ["M9", 267.264, 31.000], ["M9", 267.264, 69.000], ["M9", 267.264, 75.000], ["M9", 267.264, 81.000], ["M9", 267.264, 119.000], ["M9", 267.264, 125.000], ["M9", 267.264, 131.000], ["M9", 267.264, 169.000], ["M9", 267.264, 175.000], ["M9", 267.264, 181.000], ["M9", 332.064, 19.000], ["M9", 332.064, 25.000], ["M9", 332.064, 31.000], ["M9", 332.064, 69.000], ["M9", 332.064, 75.000], ["M9", 332.064, 81.000], ["M9", 332.064, 119.000], ["M9", 332.064, 125.000], ["M9", 332.064, 131.000], ["M9", 332.064, 169.000], ["M9", 332.064, 175.000], ["M9", 332.064, 181.000]]
sources.VSS = [["M9", 26.464, 44.000], ["M9", 26.464, 50.000], ["M9", 26.464, 56.000], ["M9", 26.464, 94.000], ["M9", 26.464, 100.000], ["M9", 26.464, 106.000], ["M9", 26.464, 144.000], ["M9", 26.464, 150.000], ["M9", 26.464, 156.000], ["M9", 91.264, 44.000], ["M9", 91.264, 50.000], ["M9", 91.264, 56.000], ["M9", 91.264, 94.000], ["M9", 91.264, 100.000], ["M9", 91.264, 106.000], ["M9", 91.264, 144.000], ["M9", 91.264, 150.000], ["M9", 91.264, 156.000], ["M9", 156.064, 44.000], ["M9", 156.064, 50.000], ["M9", 156.064, 56.000], ["M9", 156.064, 94.000], ["M9", 156.064, 100.000], ["M9", 156.064, 106.000], ["M9", 156.064, 144.000], ["M9", 156.064, 150.000], ["M9", 156.064, 156.000], ["M9", 220.864, 44.000], ["M9", 220.864, 50.000], ["M9", 220.864, 56.000], ["M9", 220.864, 94.000], ["M9", 220.864, 100.000], ["M9", 220.864, 106.000], ["M9", 220.864, 144.000], ["M9", 220.864, 150.000], ["M9", 220.864, 156.000], ["M9", 285.664, 44.000], ["M9", 285.664, 50.000], ["M9", 285.664, 56.000], ["M9", 285.664, 94.000], ["M9", 285.664, 100.000], ["M9", 285.664, 106.000], ["M9", 285.664, 144.000], ["M9", 285.664, 150.000], ["M9", 285.664, 156.000], ["M9", 350.464, 44.000], ["M9", 350.464, 50.000], ["M9", 350.464, 56.000], ["M9", 350.464, 94.000], ["M9", 350.464, 100.000], ["M9", 350.464, 106.000], ["M9", 350.464, 144.000], ["M9", 350.464, 150.000], ["M9", 350.464, 156.000]]
