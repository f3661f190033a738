# Inhassoro-SCA

Inhassoro-SCA is the screen-content analyzer of a cloud screen-sharing encoder.
For every 64x64 CTU it counts distinct colors in four hash lanes, measures
luma, gradients and edge runs, and walks a threshold tree to tell the encoder,
for each of the 85 quadtree nodes, whether palette coding, intra block copy
and transform skip are worth trying. It is built in ASAP7 at 1.0 GHz in two
levels: the top `inhassoro_sca` and the hardened partitions `sca_hash_lane`
(four copies) and `sca_stats`, with 38 SRAM macros.

![Top level after detailed placement](runs/pictures/inhassoro_sca_small.png)

The design is not signed off. Every level is placed at the slow corner with
no negative setup slack and the lane has its clock tree, but no level is
routed yet, and the throughput and latency targets are missed (see below and
`signoff/pending`).

## Targets

Placement figures come from commit c431d9a and bench figures from commit
fd137cb, from the runs named in the last column (records in `runs/`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock | 1.0 GHz at SS | WNS +1.0 ps lane, +81 ps `sca_stats`, +49 ps top, after detailed placement, ideal clocks | placement of all levels, `runs/placement.rst` |
| Cells | 40,000 lane, 42,000 `sca_stats`, 24,000 top (planned) | 23,642, 40,776, 25,986 at synthesis | same |
| SLVT share | at most 35% of cells | 24.9%, 23.6%, 17.6% | same |
| Partition utilization at start | 48% | 47.6% to 47.8% planned; 48.8% and 52.0% of logic after placement | same |
| Outline | twice as wide as tall | 373.7 x 186.8 um | same |
| Throughput | at most 400 cycles per CTU | 525 | bench `+test=workload`, `runs/lane_throughput.rst` |
| Latency | at most 340 cycles | 310 workload, 363 worst (`collide`) | bench, all runs |
| Clock insertion and skew | 595 ps, 350 ps; 100 ps, 80 ps | lane 273 to 307 ps, skew 33 ps at SS after its tree; `sca_stats` trial tree 387 ps (over); top not built | `make cts-sca_hash_lane`, `runs/lane_route.rst` |
| Static IR drop | 3% per rail (2.0% top, 1.0% partitions) | not measured | |
| Scan shift, every chain | pattern out equals pattern in | pass: lane 4,123, `sca_stats` 6,307, top 7,007 and 45 flops | `make scan-shift` on the databases of commit c431d9a |
| Four-state reset | no control output unknown | pass, power-up and each reset alone | `make four-state` |
| Mutants caught | 26 of 30, 14 of 20 | top 28 and 19, `sca_stats` 28 and 18, lane 28 and 18 | `signoff --only mutants` per level |
| Coverage, lines and branches | 90% each at every level | lane 100% and 100%, `sca_stats` 100% and 100%, top 100% and 99.8% | `make coverage` on commit 85e7787 |

## Using the repository

You need the `chip` machine's tools: `signoff` (the sign-off command, which
judges every level), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, and `rumur`
(from Debian) for `make model`. Point `build/` at a folder of your own under
`/var/cache` before long runs.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The CI run: cases, bench, mutants of every level, lane placement through chain stitching with the floorplan check, coverage of every level, early sign-off of every level |
| `make bench` | `signoff` lock, design and bench checks of the top |
| `make coverage` | `signoff` line and branch coverage of every level (`make coverage-LEVEL` for one) |
| `make cases` / `make check-cases` | Write or check `tests/cases` from the reference model |
| `make place-LEVEL` | Synthesis and the placement stages of one level |
| `make check-floorplan-LEVEL` | Floorplan, pin, macro, layer and scan check of a placed level |
| `make model` | Murphi models of the lane's table pipeline (outside CI, about 5 minutes) |

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Behavioural models of the two SRAM macros |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Generated bench cases (do not edit) |
| `formal/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis configuration and the Tcl stages |
| `scripts/` | Floorplan check, four-state reset check, scan shift simulation |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, unit descriptions, physical design, review |
| `runs/` | Run table, run records and layout pictures |

The specification starts at `doc/index.rst`. Everything that is seen at the
ports is in `doc/interface.rst`.

## Status

Closed: the specification and interface, the reference model and cases, the
full-size RTL of every level (lane `NUM_BANKS` = 4), the testbench (nine runs,
all passing), mutants and line and branch coverage at every level, Murphi
models of the lane pipeline, SDC by mode, every level placed on its designed
floorplan with scan chains stitched, the scan shift simulation and the
four-state reset check.

Open, each listed in `signoff/pending`: throughput and latency, clock trees,
routing, GDS and the full sign-off run, and flat timing. RTL freeze has not been
declared.
