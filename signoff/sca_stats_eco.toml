include = "signoff/sca_stats.limits.toml"
design = "designs/sca_stats_eco.json"

# The ECO netlist is proved against the synthesized patched RTL
[files]
synth = "build/sca_stats_eco/1_synth.v"
odb = "build/sca_stats_eco/final.odb"
gds = "build/sca_stats_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sca_stats.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sca_stats.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are inserted after synthesis, and the ECO stitches its new flops into the chain"

# Partition port budgets, as in the base revision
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

# The ECO starts from the base's routed database before fill
[frozen]
start = "build/sca_stats/14_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "g_quadrant*.u_edge/*",
  "g_quadrant*.u_accum/*",
  "staged_rule*",
  "staged_neighbour*",
  "rule_enable*",
  "neighbour_threshold*",
  "hold4021",
  "_2025_",
  "g_luma*.u_luma._1289_",
  "_2024_",
  "g_luma*.u_luma._0653_",
  "g_luma*.u_luma._1284_",
  "g_luma*.u_luma._1285_",
  "g_luma*.u_luma._1287_",
  "g_luma*.u_luma._1288_",
  "g_luma*.u_luma._1283_",
  "g_luma*.u_luma._1290_",
  "g_luma*.u_luma._1291_",
  "place2101",
  "place2121",
  "place2125",
  "place2130",
  "place2132",
  "place2133",
  "place2136",
  "place2138",
  "place2139",
  "place2143",
  "place2145",
  "place2146",
  "place2147",
  "place2148",
  "place2151",
  "place2152",
  "place2160",
  "place2162",
  "place2164",
  "place2165",
  "place2166",
  "place2167",
  "place2169",
  "place2170",
  "place2172",
  "place2173",
  "place2178",
  "place2192",
  "place2197",
  "place2202",
  "place2204",
  "place2234",
  "place2243",
  "place2245",
  "place2246",
  "place2252",
  "place2260",
  "place2872",
  "_2023_",
  "_2031_",
]
reason = "The edge rule replaces the sharp compare of each edge unit and the sharp and run sums of each accumulator, so the dead cells of those cones are removed and trail[2] of each accumulator is dropped. The 34 new flops hang on existing core_clk leaves. The one delay cell on the scan path of a removed flop (hold4021) goes with it. Setup and slew repair of the patch resized base cells at the luma outputs and the placement repair buffers that they drive; legalization then moved 63 of them (and _2025_ and g_luma[*].u_luma._1289_) by at most 1.4 um. The repair on the routed wires sized _2023_ and _2031_ up, and legalization with a free site on each side moved them by 1.6 and 0.6 um. Names with an index are listed as patterns, since brackets in a pattern are character classes."

# Moved cells: at most 2% of the partition's cells
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0

# Added cells and flops against the specification's estimates of about 100
# gates and four flops. The patch adds 34 flops and drops 4 (30 net), and its
# logic is far larger than the estimate, so these are recorded, not bounded.
[[goal]]
figure = "cells_added_per_estimate"
value = "cells_added / 100.0"

[[goal]]
figure = "registers_added_per_estimate"
value = "(registers - 6307) / 4.0"
