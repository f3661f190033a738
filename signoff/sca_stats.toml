include = "signoff/sca_stats.limits.toml"
design = "designs/sca_stats.json"

[files]
synth = "build/sca_stats/1_synth.v"
odb = "build/sca_stats/final.odb"
gds = "build/sca_stats/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sca_stats.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sca_stats.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are inserted after synthesis"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Partition port budgets: every port is registered on both sides, so the top
# uses 650 ps of each 1000 ps cycle and leaves 350 ps inside the partition
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The streamed-issue and latency cases run beside the design's twelve runs,
# the most that one bench holds, until they share a run with another case
[[extra_bench]]
top = "sca_tb"
files = ["rtl/inhassoro_sca.sv", "rtl/sca_top_*.sv", "rtl/sca_hash_lane.sv", "rtl/sca_lane_*.sv", "rtl/sca_rf_64x64.sv", "rtl/sca_sync.sv", "rtl/sca_reset_sync.sv", "models/fakeregfile_64x64.sv", "tb/sca_tb.sv"]
plusargs = ["+test=stream_limit", "+test=stream_flip", "+test=bank_fill +latency_limit=340", "+test=single_tail +latency_limit=340", "+test=bank_split +cycles_limit=256", "+test=bank_four", "+test=spread_tail +latency_limit=340", "+test=clash_tail +latency_limit=340", "+test=pair_tail +latency_limit=340", "+test=pair_late +latency_limit=340"]
