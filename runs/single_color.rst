One-color release of the last beat
==================================

The latency repair (the run record *Latency of the last beat*) holds the
256th beat of every CTU at ``pix_`` until the lanes are idle. That wait
costs about 14 cycles per CTU, also in CTUs that never probe: the bench's
``flat`` case, one color per quadrant, ran at 270 cycles per CTU against
the 256 that the requirements give for a CTU without bank conflicts, and
the workload at 540 against 525 before the wait.

Change
------

Commit c8164d6 changes ``rtl/sca_top_skid.sv`` alone. For each lane the
skid buffer follows whether the pixels of its quadrant taken so far in the
open CTU are all one color (pixels 1 to 3 of each beat against pixel 0, and
pixel 0 against the color of the CTU's first beat, held in a register), and
whether a configuration or reserved beat came inside the CTU. When both
hold after the 255th beat, the last beat is taken at once; otherwise the
wait is as before. A lane of one color stores it at probe 0 of its empty
set and finds it there in one group per beat, so the beats still in the
lane drain at the rate at which the last beat follows them, and the last
beat's own colors can meet only that stored color and each other. The
lanes, ``sca_stats`` and their layouts are unchanged: synthesis of the new
RTL gave each partition the same netlist, so no partition stage ran again.

The top cannot tell before lookup whether colors of several values will
probe, so every other CTU still waits. Only 4 of the workload's 40 CTUs are
one color in every quadrant (counted from its stimulus file), so the
workload gains one cycle per CTU, 540 to 539, against the 525 that it ran
at with no wait. A release that would also spare the
workload needs lane state before lookup (occupancy bits gave 508 cycles per
CTU but 50.4% starting utilization against the outline's 49%, run record
*Latency of the last beat*).

Bench
-----

Commit 294fe2d adds ``+cycles_limit=N`` to the testbench and runs ``flat``
with ``+cycles_limit=256`` in every level's design bench, and adds the case
``single_tail``: four pairs of CTUs under a six-deep tree, each a CTU whose
last beats probe five entries of one bank in every lane followed by a CTU
of one color a quadrant whose beat 255 brings four new colors of that
color's home (they store at probes 1 to 4). It runs with
``+latency_limit=340`` in the extra benches.

Scratch builds (Verilator, as in *Verification*, section "Running the
bench"; RTL copies outside the repository) of the RTL before the change
(5982cb0) and after it (294fe2d), every case with the plusargs of the
design and extra benches; latency in core cycles at ``dec_``:

.. list-table::
   :header-rows: 1

   * - Run
     - Before: latency, cycles per CTU
     - After: latency, cycles per CTU
   * - ``workload``
     - 256, 540
     - 257, 539
   * - ``flat +cycles_limit=256``
     - 227, 270: ``BENCH FAIL at core cycle 5248: 270 cycles per CTU exceeds the limit of 256``
     - 227, 256
   * - ``backpressure`` (stalls, no latency)
     - 617
     - 615
   * - ``config``
     - 300, 389
     - 300, 389
   * - ``collide``
     - 307, 1,107
     - 307, 1,107
   * - ``conflict``
     - 304, 1,229
     - 304, 1,229
   * - ``core_reset`` / ``enc_reset`` / ``skid_reset``
     - 246 / 248 / 245
     - 246 / 248 / 245
   * - ``latency_tail``
     - 334, 1,358
     - 334, 1,358
   * - ``stream_flip``
     - 332, 735
     - 332, 735
   * - ``bank_fill``
     - 262
     - 262
   * - ``single_tail``
     - 333 (one-color CTUs 321 to 322)
     - 333 (one-color CTUs 322)

Every other run passes on both. In ``single_tail`` a probe in a copy of
the testbench showed the one-color CTUs' last beat taken with the lanes not
yet idle after the change and 14 cycles later, with the lanes idle, before
it; the worst CTU of the case is a probing-tail CTU, which waits in both.
With ``NUM_BANKS`` = 2 (a copy of the RTL and the cases written with
``--banks 2``) every run passes after the change, ``flat`` at 256 cycles
per CTU, the worst latency 334 (``latency_tail`` and ``single_tail``) and
the workload at 642. The ECO revision's sources (both ECOs applied) pass
every run above and ``dither``, ``eco_rules`` and ``edge_rule``, with the
same figures for the shared cases.

The top's mutant run at c8164d6 (``make mutants-inhassoro_sca JOBS=3``,
692 s) caught 28 of 30 and 19 of 20; its survivors 4, 21 and 108 are those
that *Verification* (section "Mutants") already argues. Its mutant 22 held
``&single_next`` at 0 in the new release and was caught by ``+test=flat
+cycles_limit=256``. ``make four-state four-state-eco`` passes at 294fe2d,
and ``make check-cases eco2-check-cases eco1-check-cases`` matches the
generator in all three case folders.

Partitions
----------

The four partitions' sign-off runs were made again at 294fe2d, because
their benches read the top's RTL, the testbench and the cases
(``runs/signoff/*_294fe2d.txt``): ``sca_hash_lane``, ``sca_stats`` and
``sca_hash_lane_eco`` and ``sca_stats_eco`` are SIGNOFF PASS with the same
layout figures as before, the bench figures now 539 cycles per CTU and 257
cycles of workload latency.

Top layout: not finished
------------------------

The top was built from the new RTL with the flow of 901a81d (``make
gds-inhassoro_sca`` in a clone at c8164d6, six threads). Its placement and
tree stage went as on 05b57bf (setup -4.2 ps after legalizing against
-15.1 ps), but global route did not:

.. list-table::
   :header-rows: 1

   * - After global route, before repair
     - 05b57bf
     - c8164d6
   * - Overflow
     - 0
     - 350 (M5 131, M7 98, M3 84), 349 of it at x = 320 to 373 um, y = 60 to 120 um
   * - Setup at SS
     - -94.2 ps
     - -1,765.6 ps
   * - Hold at FF
     - -46.1 ps
     - -153.6 ps
   * - Top flops' clock at SS
     - 106.0 to 577.7 ps
     - 90.4 to 707.3 ps (83.8 to 516.0 ps at the tree stage)

The placement explains it. On 05b57bf the output FIFO stood in one block
of the decision strip's width north of the counts (y = 118 to 147 um). On
c8164d6 the global placer stretched it into a column about 10 um wide
along the east edge from y = 56 to 143 um, with ``u_counts`` packed west of
it from y = 50 to 130 um. The FIFO's read side takes all 32 words into one
32-to-1 mux before the ``dec_data`` registers, beside the decision pins at
y = 78 to 108 um, so its 1,024 storage outputs converge there through the
counts, where the overflow is. The top flops' clock rose from 516.0 ps at
the tree stage to 707.3 ps at SS on the global route's wires. A scratch
session on the tree stage's database (the flow's global route settings,
not part of the project) traced the worst hold endpoint,
``u_counts/index_q[17]``: its clock comes through the tree's relay
``clkrelay_0`` (12 loads, 67 fF, 122.6 ps) and a leaf buffer (139.5 ps) at
538.9 ps at FF on the global route's wires, 530.4 ps on the placement
estimate, while the launching pin of ``u_lane0`` is at 152.7 ps. So the
counts' late leaves already stand behind that relay at the tree stage, as
on the earlier top (the run record *Clock alignment across the levels*),
and the clock alignment after routing is what brought them forward there.
The repair after global route left setup at -251.9 ps (71 endpoints, the
walk scheduler's ``lanes_arrived``) and started hold repair on 2,400
endpoints at -178.8 ps; it had not reported a second iteration after about
three hours, and the run was stopped.

A trial in a second clone drew the FIFO's cells after global placement, in
their placed order, into a block of the strip's width at their median
height (x = 345.2 to 372.8 um, y = 94.5 to 126.3 um), fixed them while an
incremental global placement moved the other cells out, and released them.
Its tree stage read -104.1 ps after legalizing (the walkers' ``x_info``
from the counts, now packed round the FIFO), and its global route took 76
minutes over its 30 iterations and left 333,542 units of overflow, with
1,180,745 um of wire against 469,001 um in the run above, setup at
-10.8 ns and the top flops' clock up to 881.3 ps before repair. A third
clone put the block's north edge at the height of the FIFO's write side
(y = 110.0 to 141.8 um, as on 05b57bf); its tree stage read -74.2 ps, and
its global route was still in its 25th iteration after 40 minutes. Why
drawing the FIFO together made global route so much worse was not traced.
All three runs were stopped. The trial change is not in the repository.

The net change of 900 cells in the input strip moved the placement of the
decision strip, 340 um away, into a state that the top's steering does not
cover. So no top of the new RTL exists yet: the tops' layouts, sign-off
runs, flat timing, clock measures, scan shift and hand-off views named in
the README are of the RTL before c8164d6 (901a81d), and ``make signoff``
from a clean checkout would lay the top out again from the new RTL with
the flow above.
