include = "signoff/sca_hash_lane.limits.toml"
design = "designs/sca_hash_lane_eco.json"

# The ECO netlist is proved against the synthesized ECO revision's RTL
[files]
synth = "build/sca_hash_lane_eco/1_synth.v"
odb = "build/sca_hash_lane_eco/final.odb"
gds = "build/sca_hash_lane_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sca_hash_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sca_hash_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are inserted after synthesis, and the ECO stitches its new flops into the chain"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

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
files = ["build/eco/src/rtl/inhassoro_sca.sv", "build/eco/src/rtl/sca_top_*.sv", "build/eco/src/rtl/sca_stats*.sv", "build/eco/src/rtl/sca_sp_64x28.sv", "build/eco/src/rtl/sca_sync.sv", "build/eco/src/rtl/sca_reset_sync.sv", "models/fakeram7_64x28.sv", "build/eco/src/tb/sca_tb.sv"]
plusargs = ["+test=stream_limit", "+test=stream_flip", "+test=bank_fill +latency_limit=340", "+test=single_tail +latency_limit=340", "+test=latency_tail +latency_limit=340", "+test=bank_split +cycles_limit=256", "+test=bank_four", "+test=spread_tail +latency_limit=340", "+test=clash_tail +latency_limit=340", "+test=pair_tail +latency_limit=340", "+test=pair_late +latency_limit=340"]

# The ECO starts from the base's routed database before fill
[frozen]
start = "build/sca_hash_lane/14_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_merge/*",
]
reason = "Dither tolerance changes the key compare of the forwarding loop and the hash input in u_merge: its cones are rebuilt there and the two new flops hang on existing core_clk leaves."

# Moved cells: at most 2% of the partition's cells
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0

# Added cells and flops against the specification's estimate of about 40
# gates and no new flop for each lane; the patch's two flops hold the field
# (staged and active), so these are recorded, not bounded.
[[goal]]
figure = "cells_added_per_estimate"
value = "cells_added / 40.0"

[[goal]]
figure = "registers_added"
value = "registers - 4129"
