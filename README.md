# Inhassoro-SCA

Inhassoro-SCA is the screen-content analyzer of a cloud screen-sharing encoder.
For every 64x64 CTU it counts distinct colors in four hash lanes, measures
luma, gradients and edge runs, and walks a threshold tree to tell the encoder,
for each of the 85 quadtree nodes, whether palette coding, intra block copy
and transform skip are worth trying. It is built in ASAP7 at 1.0 GHz in two
levels: the top `inhassoro_sca` and the hardened partitions `sca_hash_lane`
(four copies) and `sca_stats`, with 38 SRAM macros.

![sca_stats after detailed routing](runs/pictures/sca_stats_routed.png)

The design is not signed off. The latency bound holds for the worst CTU of
any input stream: the top takes the last beat of a CTU only once the lanes
have decided every earlier color, and a walk reads at most four tree nodes
from a macro whatever the tree (the run record *Latency of the last beat*).
Since 5b95443 the top takes the last beat at once when every quadrant of the
CTU so far holds at most two colors in beats of one color, so such a CTU
without bank conflicts runs at 256 cycles instead of 270 (the run records
*One-color release of the last beat* and *Two-color release of the last
beat*). A CTU whose beats hold several colors still waits, also without
bank conflicts (270 cycles per CTU in the bench case `bank_four`, against
the 256 of the requirements). The worst latency on the bench is 334 cycles
against 340, and the throughput goal stays open at 539 cycles per CTU
against 400 (`signoff/pending`).

The top of the RTL of 5b95443 is laid out to GDS in both revisions (the run
record *Top layout of the two-color RTL*): its detailed route, the ECO
stage and the clock alignment all route clean, and a threshold-swap stage
(83c8542) gives the ports' paths into the skid buffer the margin that
sign-off's port budgets take. Both tops' sign-off runs of that layout fail
the static IR drop, 2.01% against 2.0% at a tree macro, and the
project's own measures miss two limits on it: setup in flat timing at SS
(-21.8 ps on the same port paths, since flat timing launches the ports from
the mean clock of every flop of every level, later still) and the clock
skew across the levels at SS (110.8 ps against 100; 93.9 ps at FF). So
neither top is signed off at this commit, and `make signoff` has not been
run from a clean checkout on this RTL: release 1.0 is not made and no
`v1.0` tag exists. The clean checkout of 22c883d stopped in the top's ECO
stage (DPL-0036); on this layout that legalization placed every cell.

All four partitions are SIGNOFF PASS at 5b95443 with the layout figures of
294fe2d (the partitions' RTL is unchanged, and synthesis of the new RTL gave
them the same netlists). The scan shift through every chain passes on the
routed databases of every level in both revisions, and the four-state reset
check passes on this RTL in both revisions.

RTL freeze: the RTL was frozen at commit ddd38c1 (lane `NUM_BANKS` = 4), and
the outlines are held at their freeze sizes (lane 119.232 x 81.0 um,
`sca_stats` 69.984 x 173.88 um, die 373.68 x 186.84 um). Changes since,
each called for by a sign-off report or a review: the lane's parked-color
enables and `sca_stats`'s line buffer names at f6c6087, a second walk set
register at the top at eed04e0 (*Physical design*, section "RTL freeze"),
and the latency change (a08f726 to 05b57bf): the lane's `in_idle` port and
the top's wait for it, the register copies of the tree root's children, and
registers on the walk start; and at c8164d6 and 5b95443 the one-color and
two-color releases of the last beat in the top's skid buffer (*Design
review*, R4-4). The lane's
streamed issue stage meets the
throughput goal on the bench but does not route inside the lane's outline,
and occupancy bits in the lane (508 cycles per CTU) raise its starting
utilization to 50.4%, so neither was adopted.

## Targets

Figures name the run that made them; the records are in `runs/`, the
sign-off summaries in `runs/signoff/` (by level and commit). The first table
is the base revision; the ECO revision follows. The top's figures are of its
layout of 83c8542 (the RTL of 5b95443), which is not signed off.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock | 1.0 GHz at SS | lane setup +3.6 ps, hold +8.9 ps; `sca_stats` setup +5.2 ps, hold +6.3 ps; top setup +10.2 ps at SS, hold +4.9 ps at FF in both modes | `signoff run` of each partition at 5b95443 and of the top at 83c8542 |
| Flat timing across the levels | setup and hold met in both modes, no endpoint unconstrained | missed: func setup -21.8 ps (SS, TNS -150.8 ps, on the paths from `pix_data` and `pix_valid` into `u_skid`), +198.2 ps (FF), hold +20.2 ps (SS), +4.9 ps (FF); shift setup +676.0 ps (SS), +830.5 ps (FF), hold +20.2 ps (SS), +4.9 ps (FF); no endpoint unconstrained in either mode | `make flat-timing MEASURE_FAIL_ON_MISS=1` on the partitions' sign-off runs at 5b95443 and the top's of 83c8542 |
| Cells | synthesis at most 1.5 times the `cells` setting: 40,000 lane, 42,000 `sca_stats`, 24,000 top | lane 23,745, `sca_stats` 41,051, top 28,003 at synthesis; 26,617, 45,268 and 36,754 after routing | sign-off runs at 5b95443 and 83c8542; `make cell-report` on the layout of 83c8542 |
| Cells, whole chip | about 113,000 placed (first estimate) | 164,034 at synthesis, 188,490 routed, with four lanes | `make cell-report` on the layout of 83c8542 |
| SLVT share | at most 35% of cells | lane 29.3%, `sca_stats` 23.0%, top 17.4%, whole chip 25.5% | `make cell-report` on the layout of 83c8542 |
| Partition utilization | 48% at start | lane 47.6%, `sca_stats` 47.7% at the floorplan; lane 59.9%, `sca_stats` 58.6% of the free core after routing | floorplan logs at 3a07709; `make cell-report` |
| Outline | fixed at RTL freeze: lane at most 9,658 um2, `sca_stats` 12,169 um2, die 69,819 um2 | 9,657.8, 12,169 and 69,818 um2 | `goals` of the sign-off runs |
| Throughput | at most 400 cycles per CTU; 256 for a CTU without bank conflicts | 539 on the workload (grouped issue and the last-beat wait, which CTUs of one or two colors a quadrant in one-color beats skip; 525 with no wait, 508 with occupancy bits that do not fit the outline); 387 with the streamed issue stage, which does not fit the lane's outline; `flat` and `bank_split` 256, checked by `+cycles_limit=256`; `bank_four` (four colors in four banks in every beat) 270, a miss | bench of the partitions' sign-off runs at 5b95443; extra-bench runs of the run record *Two-color release of the last beat*; the run records *One-color release of the last beat*, *Latency of the last beat*, *Lane throughput* and *Streamed issue in the frozen outline* |
| Latency | at most 340 cycles | 334 worst at `dec_` (`latency_tail`, 330 to the FIFO write; also `spread_tail`, `clash_tail`, `pair_tail` and `pair_late`, each from a probing-tail CTU), 333 in `single_tail`, two-color CTUs released at once 327 to 328 in `pair_tail`, 257 on the workload; every bench run passes `+latency_limit=340` where it is given | bench of the partitions' sign-off runs at 5b95443; *One-color release of the last beat*, *Two-color release of the last beat* |
| Clock insertion and skew inside a partition | 350 ps, 80 ps | lane up to 244.3 ps inside, skew 52.8 ps in the four copies; `sca_stats` up to 260.0 ps, 52.4 ps, at SS | `make clock-tree` on the sign-off runs at 5b95443 and 83c8542 |
| Clock insertion and skew across levels | 595 ps, 100 ps | skew missed at SS: the top's own flops 354.2 to 440.9 ps (86.7 ps), lane flops 400.0 to 465.0 ps (clock pins at 209.2 to 220.7 ps), `sca_stats` 366.7 to 419.2 ps; 110.8 ps across the levels at SS, 93.9 ps at FF; insertion at most 465.0 ps | `make clock-tree MEASURE_FAIL_ON_MISS=1`, same runs |
| Static IR drop | 1.0% per partition, 2.0% top | lane 0.78%, `sca_stats` 0.86%; top 2.01% on VDD (14.1 mV at walker 1's tree macro), a miss, and 1.91% on VSS, at the feed points that *Integration* requires of the chip | `signoff run` at 5b95443 and 83c8542 |
| Scan shift, every chain | pattern out equals pattern in | pass on every chain: lane 4,129 flops, `sca_stats` 6,307, the top's own chains of 7,276 (`core_clk`) and 45 (`enc_clk`) flops | `scripts/scan_shift.py --stage final` on the routed databases, the top's chains again after its swap stage (83c8542) |
| Four-state reset | no control output unknown | pass, power-up and each reset alone | `make four-state` at 5b95443 |
| Mutants caught | 26 of 30, 14 of 20 | lane and `sca_stats` 28 and 18; top 28 and 19 | mutants check of each partition's sign-off run at 5b95443; top's mutants check at 5b95443 (*Verification*, section "Mutants") |
| Coverage, lines and branches | 90% each at every level | 100% and 100% at every level but the top's branches, 99.8% | coverage check of each sign-off run |

ECO revision (both ECOs, built on the base's routed databases of this RTL):

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| ECO 1 (dither tolerance) on the lane: sign-off | SIGNOFF PASS | PASS, 29 checks: setup +4.7 ps at SS, hold +8.2 ps at FF, drop 0.78%, mutants 28 and 18, equiv and frozen pass | `signoff run` of `sca_hash_lane_eco` at 5b95443 (layout of 805c218, rebuilt from the sources) |
| ECO 1: size | about 40 gates a lane, cells moved at most 2% | 41 cells added (2 flops), 26 resized, 0 moved; every signal net routed again after the ECO stage's route left 104 DRC violations | same run; the run record *Sign-off of the last-beat RTL* |
| ECO 1: scan shift | pattern out equals pattern in | pass, 4,131 flops | `make scan-shift-sca_hash_lane_eco` at 3ea78dc |
| ECO 2 (flat-neighbour edge rule) on `sca_stats`: sign-off | SIGNOFF PASS | PASS, 29 checks: setup +8.1 ps at SS, hold +10.1 ps at FF, slew, equiv, frozen (with the one removed base delay cell named), bench, coverage, mutants, LVS, drc, power (28.5 mW) and drop (0.86%) | `signoff run` of `sca_stats_eco` at 5b95443 (layout of 2f74683, after six repair rounds on its routed wires, rebuilt from the sources) |
| ECO 2: size | about 100 gates and four flops, cells moved at most 2% | ECO stage: 4,523 cells added (34 flops), 840 removed, 539 resized; the six repair rounds gave the same figures as on the RTL of 9af0211 (setup -46.0, -18.7, -16.0, -16.0, -1.8 and +12.5 ps); base cells moved 0.25% | the ECO stage and its repair rounds on this build; the run record *ECO revision* for the rounds |
| ECO 2: scan shift | pattern out equals pattern in | pass, 6,337 flops | `make scan-shift-sca_stats_eco` at 2f74683 |
| ECO top | SIGNOFF PASS | not signed off: SIGNOFF FAIL on the static IR drop alone (2.01% on VDD at walker 1's tree macro against 2.0%), with the throughput goal open; 28 checks passed: setup +10.2 ps at SS, hold +4.9 ps at FF, 327.5 mW, levels (both ECO partitions PASS), frozen (against the base top's database), LVS and drc; its stage swaps the two reset input buffers to SLVT and the two forward registers that drive lane 2's in_data[29] and in_data[62] to RVT, all in place, as on the layout of 901a81d, and was not evaluated again on this layout | `signoff run` of `inhassoro_sca_eco` at 83c8542 |
| ECO top: scan shift | pattern out equals pattern in | pass on the top's own chains, 7,276 (`core_clk`) and 45 (`enc_clk`) flops | the recipe of `make scan-shift-inhassoro_sca_eco` on the layout of 83c8542 |
| ECO revision: flat timing | setup and hold met in both modes, no endpoint unconstrained | missed: func setup -26.5 ps (SS, the same port paths), +201.4 ps (FF), hold +20.2 ps (SS), +4.9 ps (FF); shift setup +676.0 ps (SS), +830.5 ps (FF), hold +20.2 ps (SS), +4.9 ps (FF); no endpoint unconstrained | `make flat-timing MEASURE_REVISION=eco` on the ECO partitions' sign-off runs at 5b95443 and the ECO top's of 83c8542 |
| ECO revision: clock skew | 80 ps inside a partition, 100 ps across levels | missed across the levels at SS: 109.4 ps (92.8 ps at FF); `sca_stats_eco` 56.2 ps inside (insertion up to 281.4 ps), its flops 388.3 to 444.5 ps from its pin at 163.1 ps; top flops 354.2 to 440.9 ps | `make clock-tree MEASURE_REVISION=eco`, same runs |
| ECO revision: SLVT share | at most 35% | lane 29.4%, `sca_stats_eco` 26.1%, top 17.4%, whole chip 26.3% of 192,522 cells | `make cell-report MEASURE_REVISION=eco` on the layout of 83c8542 |
| ECO revision: four-state reset | no control output unknown | pass, power-up and each reset alone, on the ECO revision's sources | `make four-state-eco` at 5b95443 |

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
| `make cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `finish-LEVEL`, `gds-LEVEL` | Clock tree, global and detailed route, threshold-voltage ECO, fill, GDS; the top needs `make views` first, and its finish reads the database of `make align-inhassoro_sca`, the clock alignment across the levels |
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
| `make gds-sca_hash_lane_eco`, `make gds-sca_stats_eco` | ECO stages of the ECO revision on the routed partitions (ECO 1 and a route of every signal net on the lane, ECO 2 and a repair on the routed wires on `sca_stats`) |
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
| `scripts/` | Floorplan check, four-state reset check, scan shift simulation, module map of a placement |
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
of both revisions placed and routed to GDS, all four partitions signed off
on this RTL, scan shift through every chain and the four-state reset check
of both revisions. `make signoff` runs all of it; on the RTL before the
latency change its base part was run from a clean checkout at fe864d8 (the
run record *Sign-off from a clean checkout*). From a clean checkout of
22c883d it stopped in the top's ECO stage (DPL-0036); it has not been run
from a clean checkout since.

Open, listed in `signoff/pending`: throughput (539 cycles per CTU against
400) in both revisions. Three issue stages have been tried: the first lane
(772 cycles per CTU), the grouped stage of this revision (525 with no
last-beat wait, 539 with the wait that one- and two-color CTUs skip), and the
streamed stage (387 cycles per CTU on the bench, commit fad9e5f), which adds
38% to the lane's cells and leaves 614 overflow in global routing inside the
frozen outline. Occupancy bits in the grouped stage give 508 but raise the
lane's starting utilization to 50.4%. A CTU whose quadrants each hold one
or two colors in beats of one color takes 256 cycles; any other CTU without
bank conflicts takes about 270, because its last beat waits for the lanes
(*Design review*, R4-4), and only the 4 flat CTUs of the workload's 40
qualify (counted from the workload's images in `model/gen_cases.py`).

Open, not in `signoff/pending`, on the tops of 5b95443 (the run record
*Top layout of the two-color RTL*):

- Static IR drop: 2.01% on VDD at the tree macro of walker 1 against 2.0%,
  in the sign-off run of each top. Each tree macro draws 2.82 mW in
  sign-off's power run, whose activity comes from the bench, and the drop
  there read 1.99% at 901a81d.
- Flat timing at SS in func mode: setup -21.8 ps (TNS -150.8 ps) on the
  paths from `pix_data` and `pix_valid` into `u_skid`'s color compares and
  `pix_ready`. Flat timing launches the ports from the mean clock arrival of
  all 30,117 flops (407.5 ps at SS), sign-off's top run from 375.6 ps and the
  flow's constraints from 355.2 ps, and the port's hold buffer lies on the
  same net as the compares.
- Clock skew across the levels at SS: 110.8 ps against 100, from the top's
  flops at 354.2 ps to the lanes' at up to 465.0 ps. The lanes' clock pins
  came 40 to 50 ps after their targets, and the clock alignment found no
  partition pin on time to take a feed from.

Each needs a new layout of the top: the flow's port budgets counted as
sign-off counts them, with the hold delay on the skid entries' side of the
ports; the lanes' feeds built earlier in the tree stage; and more supply to
the tree macros. The hand-off views of these tops are not written, and
those of 901a81d (RTL before c8164d6) are the last.

The top's static IR drop is analysed at the feed points that its sign-off
configuration lists, and *Integration* (section "Power and IR drop") makes
those exact bump positions a requirement on the chip for both analyzers.

ECOs: both are patches (`eco/eco2`, flat-neighbour edge rule, and
`eco/eco1`, dither tolerance, on top of it; `make eco-source` gives the ECO
revision's sources), with their model options, cases and registers
(*Interface*, section "ECO revision"). The top's RTL needs no change for
either, since it already forwards every partition address. ECO 1's stage
masks the 24 low color bits of a beat under the new bit; on the new lane its
incremental route left DRC violations, so a stage of its own routes every
signal net again, and it is signed off (41 cells). ECO 2's stage copies the
changed cones of the edge units (4,523 cells against an estimate of 100
gates), and six repair rounds on its routed wires (sizing with every signal
net routed again; copied inputs taken from ahead of delay cells and long
nets buffered; copied cells moved onto their paths; new flops moved off
early clock leaves; twice, detours that side inputs held in place taken out)
take its setup from -199 ps to +12.5 ps; `sca_stats` is unchanged by this
RTL, and the stage and rounds gave the same figures as before. The ECO top's
one stage swaps the two reset input buffers to SLVT (the run record *ECO
revision*), and on this RTL it also slows the two forward registers that
drive lane 2's in_data[29] and in_data[62] to RVT, for hold.

Release: `make signoff` over both revisions has not passed on this RTL: from
a clean checkout of 22c883d it stopped in the top's ECO stage, and at this
commit it has not been run. Release 1.0 and its `v1.0` tag wait for a top
that closes. On a new machine the partitions took about an hour from the
sources to GDS and views, and their sign-off runs about 25 minutes each at
four threads.
