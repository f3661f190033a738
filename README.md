# Inhassoro-SCA

Inhassoro-SCA is the screen-content analyzer of a cloud screen-sharing encoder.
For every 64x64 CTU it counts distinct colors in four hash lanes, measures
luma, gradients and edge runs, and walks a threshold tree to tell the encoder,
for each of the 85 quadtree nodes, whether palette coding, intra block copy
and transform skip are worth trying. It is built in ASAP7 at 1.0 GHz in two
levels: the top `inhassoro_sca` and the hardened partitions `sca_hash_lane`
(four copies) and `sca_stats`, with 38 SRAM macros.

![sca_stats after detailed routing](runs/pictures/sca_stats_routed.png)

The design is not signed off: the top of both revisions is SIGNOFF OPEN on
its throughput and latency goals alone, which stay open after three
attempts (the run records *Lane throughput* and *Streamed issue in the
frozen outline*) and are listed in `signoff/pending`. Every other level
passes. In the base revision both partitions are SIGNOFF PASS (28d316e, and
again from clean checkouts by `make signoff` at fe864d8 and in the run of
both revisions started at b1b91b3), and the top,
built on them, is OPEN at 701c3e2 with 28 checks passed. In the ECO
revision the lane with ECO 1 is SIGNOFF PASS (6d78dc9), `sca_stats` with
ECO 2 is SIGNOFF PASS after six repair rounds on its routed wires
(8c69587), and the ECO top is OPEN at 4f14e04 on the goals alone, with 29
checks passed. The project's own flat timing, clock, SLVT, scan shift and
four-state reset checks pass in both revisions; the floorplan check has run
on the base revision only (the ECO levels keep the base floorplans, which
sign-off's frozen check compares). `make signoff` over both revisions
from a clean checkout has not finished, so release 1.0 is not made and no
`v1.0` tag exists (the run record *Sign-off from a clean checkout*).

RTL freeze: the RTL was frozen at commit ddd38c1 (lane `NUM_BANKS` = 4), and
the outlines are held at their freeze sizes (lane 119.232 x 81.0 um,
`sca_stats` 69.984 x 173.88 um, die 373.68 x 186.84 um). Three changes
followed, each called for by a sign-off report: the lane's parked-color
enables and `sca_stats`'s line buffer names at f6c6087, and a second walk set
register at the top at eed04e0 (*Physical design*, section "RTL freeze"). A
fourth, the lane's streamed issue stage, meets the throughput goal on the
bench but does not route inside the lane's outline, so it was not adopted.

## Targets

Figures name the run that made them; the records are in `runs/`, the
sign-off summaries in `runs/signoff/` (by level and commit). The first table
is the base revision; the ECO revision follows.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock | 1.0 GHz at SS | lane setup +4.1 ps, hold +8.3 ps; `sca_stats` setup +5.2 ps, hold +6.3 ps; top func setup +10.0 ps at SS, hold +2.4 ps at FF, shift setup +670.8 ps at SS, hold +2.4 ps at FF | `signoff run` of each level at 28d316e (partitions) and 701c3e2 (top) |
| Flat timing across the levels | setup and hold met in both modes | func SS setup +2.6 ps, hold +23.0 ps; func FF setup +173.5 ps, hold +2.4 ps; shift setup +850.4 ps (SS), +924.5 ps (FF), hold +25.3 ps (SS), +6.3 ps (FF) | `make flat-timing` at fc1d1b4 on the sign-off run of 701c3e2 |
| Cells | synthesis at most 1.5 times the `cells` setting: 40,000 lane, 42,000 `sca_stats`, 24,000 top | lane 23,698, `sca_stats` 41,051, top 25,989 at synthesis; 26,761, 45,268 and 35,858 after routing | sign-off runs at 28d316e and 701c3e2 |
| Cells, whole chip | about 113,000 placed (first estimate) | 161,832 at synthesis, 188,170 routed, with four lanes | `make cell-breakdown` at 0182098; `make cell-report` at 701c3e2 |
| SLVT share | at most 35% of cells | lane 28.9%, `sca_stats` 23.0%, top 21.5%, whole chip 26.1% | `make cell-report` at 701c3e2 on the rebuilt databases |
| Partition utilization | 48% at start | 47.6% to 47.8% at the floorplan; lane 60.6%, `sca_stats` 58.6% of the free core after routing | floorplan logs and `make cell-report` at 701c3e2 |
| Outline | fixed at RTL freeze: lane at most 9,658 um2, `sca_stats` 12,169 um2, die 69,819 um2 | 9,657.8, 12,169 and 69,818 um2 | `goals` of the sign-off runs at 28d316e and 701c3e2 |
| Throughput | at most 400 cycles per CTU | 525 (grouped issue); 387 with the streamed issue stage, which does not fit the lane's outline | bench `+test=workload`; the run records *Lane throughput* and *Streamed issue in the frozen outline* |
| Latency | at most 340 cycles | 363 worst (`collide`), 310 on the workload; 352 with the streamed issue stage | bench, all runs, same records |
| Clock insertion and skew inside a partition | 350 ps, 80 ps | lane up to 266.3 ps, skew 72.6 ps in the four copies; `sca_stats` up to 260.0 ps, 52.4 ps, at SS | `make clock-tree` at fc1d1b4 on the sign-off run of 701c3e2 |
| Clock insertion and skew across levels | 595 ps, 100 ps | top flops 421.5 to 512.2 ps (90.6 ps of skew), lane flops 432.8 to 514.7 ps, `sca_stats` 431.2 to 483.6 ps: 93.1 ps of skew across the levels at SS, 87.7 ps at FF | `make clock-tree` at fc1d1b4 on the sign-off run of 701c3e2 |
| Static IR drop | 1.0% per partition, 2.0% top | lane 0.78%, `sca_stats` 0.86%; top 1.99% (13.9 mV at a tree macro) | `signoff run` at 28d316e and 701c3e2 |
| Scan shift, every chain | pattern out equals pattern in | pass on every chain: lane 4,123 flops, `sca_stats` 6,307, the top's own chains of 7,008 (`core_clk`) and 45 (`enc_clk`) flops | `make scan-shift-final` at 701c3e2 on the rebuilt databases |
| Four-state reset | no control output unknown | pass, power-up and each reset alone | `make four-state` at 701c3e2 |
| Mutants caught | 26 of 30, 14 of 20 | lane and `sca_stats` 28 and 18; top 28 and 19 | mutants check of each level's sign-off run |
| Coverage, lines and branches | 90% each at every level | 100% and 100% at every level but the top's branches, 99.8% | coverage check of each sign-off run |

ECO revision (both ECOs, built on the base's routed databases):

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| ECO 1 (dither tolerance) on the lane: sign-off | SIGNOFF PASS | PASS: setup +4.6 ps at SS, hold +4.3 ps at FF, drop 0.78%, mutants 28 and 18, equiv and frozen pass | `signoff run` of `sca_hash_lane_eco` at 6d78dc9 |
| ECO 1: size | about 40 gates a lane, cells moved at most 2% | 44 cells added (2 flops), 3 resized, 0 moved | same run |
| ECO 1: scan shift | pattern out equals pattern in | pass, 4,125 flops | `make scan-shift-sca_hash_lane_eco` at 6d78dc9 |
| ECO 2 (flat-neighbour edge rule) on `sca_stats`: sign-off | SIGNOFF PASS | PASS, 29 checks: setup +8.1 ps at SS, hold +10.1 ps at FF, slew, equiv, frozen, bench, coverage, mutants, LVS, drc (36 of 144 windows, as the command samples them), power (28.6 mW) and drop (0.86%) | `signoff run` of `sca_stats_eco` at 8c69587, after six repair rounds on its routed wires |
| ECO 2: size | about 100 gates and four flops, cells moved at most 2% | ECO stage: 4,523 cells added (34 flops), 840 removed, 539 resized; repair rounds: 465 and 279 cells changed (550 of them threshold swaps in place), with 41 slew buffers, 36 buffers on long nets and 94 hold delay cells; 29 copied cells moved onto their paths; 4 new flops moved to later clock leaves with 4 hold buffers; 10 copied cells moved off detours with 5 side-input buffers and 1 hold buffer; base cells moved 0.25% | ECO stage at 6d78dc9, repair rounds at 7d0197e, d08b0bf, b1b91b3 and d832e65 |
| ECO 2: scan shift | pattern out equals pattern in | pass, 6,337 flops | `make scan-shift-sca_stats_eco` at 8c69587 |
| ECO top | SIGNOFF PASS | not signed off: SIGNOFF OPEN on the throughput and latency goals alone, 29 checks passed; setup +13.3 ps at SS, hold +2.4 ps at FF, 329.7 mW, drop 1.99%, levels (both ECO partitions PASS), frozen, LVS and drc pass; its one ECO stage swaps the two reset input buffers to SLVT in place (2 cells resized, none moved) | `signoff run` of `inhassoro_sca_eco` at 4f14e04 |
| ECO top: scan shift | pattern out equals pattern in | pass on the top's own chains, 7,008 (`core_clk`) and 45 (`enc_clk`) flops | `make scan-shift-inhassoro_sca_eco` at 4f14e04 |
| ECO revision: flat timing | setup and hold met in both modes | func SS setup +0.2 ps (`core_rst_n` into the reset synchronizer, the thinnest margin of the design; +12.5 ps inside `u_stats`), hold +23.0 ps; func FF setup +172.0 ps, hold +2.4 ps; shift setup +850.4 ps (SS), hold +7.6 ps (FF) | `make flat-timing MEASURE_REVISION=eco` on the sign-off run of 4f14e04 |
| ECO revision: clock skew | 80 ps inside a partition, 100 ps across levels | `sca_stats_eco` 56.2 ps at SS (internal insertion up to 281.4 ps), 92.5 ps across the levels at SS, 87.7 ps at FF; insertion 514.0 ps at most | `make clock-tree MEASURE_REVISION=eco`, same run |
| ECO revision: SLVT share | at most 35% | lane 28.8%, `sca_stats_eco` 26.1%, top 21.5%, whole chip 26.8% of 192,214 cells | `make cell-report MEASURE_REVISION=eco`, same run |
| ECO revision: four-state reset | no control output unknown | pass, power-up and each reset alone, on the ECO revision's sources | `make four-state-eco` at db19cdf |

## Using the repository

You need the `chip` machine's tools: `signoff` (the sign-off command, which
judges every level), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, and `rumur`
(from Debian) for `make model`. Point `build/` at a folder of your own under
`/var/cache` before long runs.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The CI run: cases, the ECO revision's patched cases, bench, mutants of every level, lane placement through chain stitching with the floorplan check, coverage of every level, early sign-off of every level |
| `make bench` | `signoff` lock, design and bench checks of the top |
| `make coverage` | `signoff` line and branch coverage of every level (`make coverage-LEVEL` for one) |
| `make cases` / `make check-cases` | Write or check `tests/cases` from the reference model |
| `make place-LEVEL` | Synthesis and the placement stages of one level |
| `make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `finish-LEVEL`, `gds-LEVEL` | Clock tree, global and detailed route, threshold-voltage ECO, fill, GDS; the top needs `make views` first |
| `make power-sources` | The top's bump points for the `[power]` table of its sign-off configuration |
| `make views` | Abstracts and timing views of the routed partitions, one corner a session |
| `make signoff-LEVEL` | Whole `signoff` run of one level, recorded in `runs/signoff.csv` (partitions before the top) |
| `make signoff` | Every level of both revisions from the sources to GDS, a `signoff` run of each (a pass only on SIGNOFF PASS) and the project's own checks, side by side where they can, with a summary; `ECO_PARTITIONS= ECO_TOP=` leaves the ECO revision out |
| `make scan-shift-final`, `make four-state`, `make four-state-eco` | Scan shift through every routed chain; four-state reset check of the base and of the ECO revision's sources |
| `make flat-timing`, `make clock-tree`, `make cell-report` | Flat timing across the levels, clock insertion and skew across them, SLVT share and utilization |
| `make check-floorplan-LEVEL` | Floorplan, pin, macro, layer and scan check of a placed level |
| `make model` | Murphi models of the lane's table pipeline (outside CI, about 5 minutes) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, timing and IR reports of every level into `build/handoff/REVISION/` (*Integration*, section "Hand-off views") |
| `make cell-breakdown` | Cells and flops by function of each synthesized level, the scan swap and what routing added |
| `python3 model/lane_cycles.py` | Cycle estimate of the lane's issue rules on a bench case (*Color-hash lane*, section "Streamed issue") |
| `make gds-sca_hash_lane_eco`, `make gds-sca_stats_eco` | ECO stages of the ECO revision on the routed partitions (ECO 1 on the lane, ECO 2 and a repair on the routed wires on `sca_stats`) |
| `make views-eco`, `make gds-inhassoro_sca_eco` | Timing views of the ECO partitions; the ECO top, checked equal to the base top and streamed with the ECO partitions |
| `make scan-shift-LEVEL_eco` | Scan shift through the chains of one level of the ECO revision |
| `make eco2-source`, `make eco2-check-cases` | Sources of the ECO revision (flat-neighbour edge rule) in `build/eco2/src`, patched from `eco/eco2`, and a check of their cases |
| `make eco-source`, `make eco1-check-cases` | Sources of the ECO revision with both ECOs in `build/eco/src`, patched from `eco/eco2` and then `eco/eco1`, and a check of their cases |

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
| `eco/` | ECO patches by revision and the make rules that apply them |
| `runs/` | Run table, run records and layout pictures |

The specification is the document *Inhassoro-SCA* in `doc/`. Everything that
is seen at the ports is in its document *Interface*.

## Status

Closed: the specification and interface, the reference model and cases, the
full-size RTL of every level, the testbench, mutants and coverage at every
level (in CI), Murphi models of the lane pipeline, SDC by mode, every level
placed, routed to GDS and through a whole sign-off run, both partitions
signed off in both revisions, the partitions' views, scan shift through
every chain, the four-state reset check, flat timing, the clock report across the levels and
the cell report. `make signoff` runs all of it, and the base revision's part
was run from a clean checkout at fe864d8 (the run record *Sign-off from a
clean checkout*).

Open, each listed in `signoff/pending`: throughput (525 cycles per CTU
against 400) and latency (363 cycles against 340), in both revisions. Three issue stages have
been tried: the first lane (772 cycles per CTU), the grouped stage of this
revision (525), and the streamed stage (387 cycles per CTU and 352 of
latency on the bench, commit fad9e5f), which adds 38% to the lane's cells and
leaves 614 overflow in global routing inside the frozen outline. A fourth
would need an issue stage with about a third of that added area.

ECOs: both are patches (`eco/eco2`, flat-neighbour edge rule, and
`eco/eco1`, dither tolerance, on top of it; `make eco-source` gives the ECO
revision's sources), with their model options, cases and registers
(*Interface*, section "ECO revision"). The top's RTL needs no change for
either, since it already forwards every partition address. ECO 1's stage
masks the 24 low color bits of a beat under the new bit and is signed off
(44 cells). ECO 2's stage copies the changed cones of the edge units (4,523
cells against an estimate of 100 gates); six repair rounds on its routed
wires (sizing with every signal net routed again; copied inputs taken from
ahead of delay cells and long nets buffered; copied cells moved onto their
paths; new flops moved off early clock leaves; twice, detours that side
inputs held in place taken out) take its setup from -199 ps to +8.1 ps and
its internal clock skew from 112.5 to 56.2 ps, and it is signed off. The
ECO top's one stage swaps the two reset input buffers to SLVT, which brings
the ECO revision's flat reset bound from -2.2 to +0.2 ps. The ECO top's
sign-off (open on the goals alone), scan shift of every ECO level, and the
ECO revision's flat timing, clock and cell reports and hand-off
views have been run on the ECO databases of 4f14e04 (the run record *ECO
revision*).

Release: `make signoff` over both revisions was started on a fresh clone
(the run record *Sign-off from a clean checkout*). It builds both revisions
from the sources in about seven hours on this machine, and had not
finished at this commit; the steps that it finished are recorded there.
Release 1.0 and its `v1.0` tag wait for that run.
