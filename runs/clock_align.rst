Clock alignment across the levels
=================================

The sign-off runs of the last-beat RTL (the run record *Sign-off of the
last-beat RTL*) left the top's clock outside the limits: its own flops
spread from 396.5 to 607.0 ps at SS (210.4 ps of skew against 100, and
607.0 ps of insertion against 595), lane 2's clock pin came about 94 ps
after lane 1's, and flat timing missed by 14.5 ps (16.0 ps in the ECO
revision) at SS on lane 2's scan input and, in the ECO revision, by 7.0 ps
of hold at FF at two inputs of lane 2. This pass adds a stage on the top's
routed database that aligns the clock across the levels
(``flow/scripts/clock_align.tcl``, *Physical design*, section "Clock
alignment across the levels"). The partitions and every earlier stage of
the top are unchanged: the stage starts from the top's ``14_eco.odb`` of
the last-beat RTL's build.

Where the arrivals went
-----------------------

An OpenROAD session on the routed top (its database with the sign-off
run's extraction at SS, the partitions' views; not part of the project)
listed every register clock pin of the top with its arrival and its chain
of drivers:

* ``u_lane2``'s feed hung on a tree buffer in the channel between the lane
  rows, fed by a 150 um wire from the port root, and ``u_lane0``'s on the
  port root's net itself, which also drives that wire: their pins came at
  335.9 and 280.1 ps, against 241.4 and 244.1 ps for ``u_lane1`` and
  ``u_lane3`` and a target of 235.8 ps;
* the flops of the input strip, under their own root, came at 396.5 to
  443 ps, the decision strip's at 413 to 446 ps, and the flops in the
  channels under the port root's register tree at 435 to 607 ps;
* that tree's latest leaves were behind delay buffers that the tree stage
  had put in front of leaves and gates that looked early on placement
  (three before each of three walker leaves, 530 to 557 ps; two before
  each gate of the tree-write queue, 495 to 506 ps), and behind a relay
  buffer that the tree stage had put at the centre of its loads: one of
  them stood 122 um back along the relay's own feed, and its five
  ``u_counts/index_q`` flops came at 607.0 ps.

First version (e1f56f1 to e504d7b)
----------------------------------

The first version moved the two late lane feeds (``u_lane0`` onto a new
head beside ``u_lane1``'s head, ``u_lane2``'s feed buffer onto
``u_lane0``'s feed net, 9 um away across the channel), removed 71 delay
buffers before 66 late subtrees, hung 15 late leaves on earlier trunk nets
within 50 um (100 um for the relayed leaf), delayed 38 early leaves and gave
424 partition inputs over 60 ps of slew stronger drivers. A first try also
moved ``u_stats``'s feed to a later source (it was 15.2 ps after its target
and the new source 45 ps after it) and was stopped; a move now has to come
at least 10 ps nearer the target. With one pass, the route's extraction read
-6.8 ps of hold at FF, so a second pass was added that extracts the first
pass's route, raises the leaves more than 22 ps before the median, and
repairs on the extracted wires. The stage's own extraction then read setup
+10.5 ps at SS and hold +3.9 ps at FF.

Both tops' sign-off runs on that layout failed setup alone, by 8.0 ps at
SS, from ``u_reset/core_reset_n`` to ``u_merge/walk_finished`` (a reset path
of about 900 ps through eleven buffers), whose leaf the stage had hung
78 ps earlier (its estimate said 59 ps). Both runs were stopped.

Setup-aware version (a3e9a3c)
-----------------------------

No edit may now take more setup from the paths into a pin that it makes
earlier, or out of one that it makes later, than they have beyond 25 ps at
SS on the stage's extraction, and the second pass repairs setup by
threshold swaps and sizing to the same margin. The first pass took the same
decisions but for that one leaf, which stays (40.9 ps of setup allow it no
move). After the first pass the stage's extraction read setup +28.8 ps and
hold +2.8 ps; the second pass delayed 21 early leaves, found no endpoint
under the setup margin and added 55 hold buffers, and read setup +24.9 ps
at SS and hold +3.1 ps at FF.

The sign-off runs of both tops on this layout passed the slack check.
``make flat-timing clock-tree`` on the base run and the partitions'
sign-off runs:

.. code-block:: text

   func ss core_clk inhassoro_sca insertion_min_ps 403.0
   func ss core_clk inhassoro_sca insertion_max_ps 473.3 limit 595 PASS
   func ss core_clk inhassoro_sca skew_ps 70.3 limit 100 PASS
   func ss core_clk u_lane0 pin_arrival_ps 237.2
   func ss core_clk u_lane1 pin_arrival_ps 244.3
   func ss core_clk u_lane2 pin_arrival_ps 237.0
   func ss core_clk u_lane3 pin_arrival_ps 246.3
   func ss core_clk u_stats pin_arrival_ps 219.8
   func ss core_clk all_levels skew_ps 86.7 limit 100 PASS
   func ff core_clk all_levels skew_ps 79.4 limit 100 PASS
   measure: func ss setup_wns_ps -58.4 MISS

The setup miss is the one path from ``scan_in[2]`` into lane 2's first scan
flop in functional mode: lane 2's clock now comes about 90 ps earlier, the
top's delay cell ``hold7604`` takes 126 ps and the lane's own ``hold2400``
260 ps (306 ps before its driver became a ``BUFx24``). A flat session of
the same netlists and extractions (not part of the project) read 169.4 ps
of hold at FF on that path in scan shift, with ``hold7604`` at 42.9 ps, so
the top's delay cell is not needed there. Those sign-off runs were stopped
before their drc check, after slack, LVS and every other check but drc had
passed, because the layout was about to change again.

Scan input delay cells (a8b2455)
--------------------------------

The second pass now also takes out the top's delay cells before partition
scan inputs where the hold at FF through them keeps 20 ps without them. It
took out ``hold7604`` alone (hold through it 113.9 ps with it and 69.9 ps
without it, on the stage's extraction at FF); the rest of both passes came
out as in a3e9a3c, and the stage's extraction read setup +24.9 ps at SS and
hold +3.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/inhassoro_sca.toml -j 8 --record`` at e6244ae
       (the layout of a8b2455's flow)
     - SIGNOFF OPEN on the throughput goal alone, 28 checks passed: setup
       +14.6 ps at SS, hold +3.5 ps at FF in both modes, 327.3 mW, drop
       1.99% on VDD and 1.91% on VSS, LVS and drc pass
   * - ``signoff run signoff/inhassoro_sca_eco.toml -j 6 --record`` at
       e6244ae
     - SIGNOFF OPEN on the throughput goal alone, 29 checks passed: setup
       +14.6 ps, hold +3.5 ps, 328.0 mW, drop 1.99%, frozen with 0 changes
       against the base top's aligned database
   * - ``make flat-timing clock-tree MEASURE_FAIL_ON_MISS=1``
     - pass: func setup +9.3 ps (SS), hold +3.5 ps (FF), shift hold +3.5 ps
       (FF), no endpoint unconstrained; the top's flops 403.0 to 473.3 ps
       (70.3 ps of skew at SS, 79.3 ps at FF), the partitions' pins 219.8
       to 246.3 ps, 86.7 ps across the levels at SS
   * - ``make flat-timing clock-tree MEASURE_REVISION=eco``
     - flat timing passes (func setup +10.4 ps at SS, hold +3.5 ps at FF);
       the clock misses across the levels, 102.2 ps at SS against 100
       (79.3 ps at FF): ``sca_stats_eco``'s flops come 225.3 to 281.4 ps
       after its pin (``sca_stats`` 207.6 to 260.0 ps), up to 505.2 ps,
       and the top's earliest, 14 ``u_forward`` registers on a leaf hung on
       an earlier net, at 403.0 ps
   * - ``scripts/scan_shift.py --level inhassoro_sca --stage final`` and
       ``make scan-shift-inhassoro_sca_eco``
     - pass on both tops' chains (7,027 and 45 flops)
   * - ``make cell-report``, also with ``MEASURE_REVISION=eco``
     - top 17.0% SLVT of 36,571 cells; whole chip 25.4% of 188,307 (ECO
       revision 26.2% of 192,339)
   * - ``make handoff``, also with ``HANDOFF_REVISION=eco``
     - every level's views, netlists, extractions, SDC, timing and IR
       reports; the tops' timing reports give the same slack as sign-off
       (setup +14.6 ps at SS, hold +3.5 ps at FF, no unannotated net, no
       unconstrained endpoint)

In the ECO revision the skew across the levels missed: the ECO keeps the
top's tree, which the stage aligned for the base partitions, and the
stage's second pass did not raise the leaf of those 14 registers (why was
not traced). That miss stands in ``signoff/pending``.

Partition feed delay (3380a7f, taken back)
------------------------------------------

``u_stats``'s pin stood 15.2 ps after its target on the routed top, behind
a delay buffer (``clkeco_delay_2``) that the ECO stage had put before its
feed when the pin read 8 ps early, and ECO 2 clocks ``sca_stats``'s flops
about 18 ps later than the base, in a tree that the ECO top keeps. At
3380a7f the first pass also took the flow's own delay buffers off the feed
of a partition pin more than 10 ps late, each that brought it nearer its
target, as far as setup into it allowed: ``u_stats/core_clk`` from 216.6 ps
to about 196.6 ps, wanted at 201.4 ps. The rest of the decisions came out
as before; the stage's extraction read setup +32.7 ps at SS and hold
+4.7 ps at FF, and the lanes' shared feed came out at 250.0 to 250.2 ps
(237.0 ps in the run before: its route varies between runs that change
other nets).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/inhassoro_sca.toml -j 8 --record`` at 3380a7f
     - SIGNOFF FAIL on electrical alone (and open on throughput), 27 checks
       passed: one pin over the slew limit, ``clkrelay_0/A`` at 332.3 ps
       against 320 at SS (326.2 ps at TT, 324.1 ps at FF); setup +14.6 ps,
       hold +4.7 ps, drop 1.99%, LVS and drc pass
   * - ``signoff run signoff/inhassoro_sca_eco.toml -j 6 --record`` at
       3380a7f
     - stopped after its slew, slack, LVS and mutants checks, once the base
       run had failed; the layout holds the same relay
   * - ``make flat-timing clock-tree MEASURE_FAIL_ON_MISS=1``, in both
       revisions
     - pass: func setup +9.3 ps (+10.4 ps in the ECO revision) at SS, hold
       +4.7 ps at FF in both modes; the top's flops 412.2 to 488.5 ps
       (76.3 ps of skew), ``sca_stats`` from its pin at 199.2 ps; 87.7 ps
       across the levels at SS and 96.1 ps at FF in the base, 80.9 and
       89.5 ps in the ECO revision
   * - scan shift of both tops' chains
     - pass

``clkrelay_0`` is the relay that the tree stage had put at the centre of
the far loads of a slow tree net; the alignment hung every one of its eight
loads on other nets, and left the relay with no load at the end of its
170 um input wire, which now came out slower than in the run before (the
a8b2455 top passed the same check). The flow was taken back to a8b2455
(ed8a211), so that it builds the top that these records sign off, and the
ECO revision's skew across the levels stays open. The next version should
remove the clock buffers that the alignment leaves without loads, and keep
the feed-delay removal.

Partition feed delay and unloaded clock buffers (901a81d)
---------------------------------------------------------

901a81d takes the feed-delay removal of 3380a7f back in and, after every
edit of a pass, removes each clock buffer left without loads, with the
buffers above it that then drive nothing (the tree's ``clkload`` dummy
loads stay). The stage ran in a clone sharing the main build folder whose
file dates had been set before the build's, so that no rule that goes by
date ran again; the partitions' GDS kept the sums that their sign-off runs
recorded. The first pass made the same decisions as 3380a7f:

.. code-block:: text

   align: u_stats/core_clk from 216.6 ps to about 196.6 ps without 1 delay buffers, wanted at 201.4 ps
   align: 1 clock buffers without loads removed
   align: 2 partition feeds moved, 0 delayed, 1 without delay buffers; 72 delay buffers removed in all, 66 subtrees; 14 leaves hung on earlier nets; 38 early leaves delayed
   timing after route eco ss: setup WNS 26.9 ps, TNS 0.0 ps, hold WNS 23.1 ps
   timing after route eco ff: setup WNS 205.8 ps, TNS 0.0 ps, hold WNS 4.6 ps

The stage took about 30 minutes at 6 threads, and its second pass again took out
``hold7604`` alone. The ECO top's stage made the same two reset buffer and
two forward register swaps as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/inhassoro_sca.toml -j 8 --record`` at 901a81d
     - SIGNOFF OPEN on the throughput goal alone, 28 checks passed: setup
       +14.6 ps at SS, hold +4.7 ps at FF in both modes, every pin inside
       the slew limit, 327.3 mW, drop 1.99% on VDD and 1.91% on VSS, LVS
       and drc pass
   * - ``signoff run signoff/inhassoro_sca_eco.toml -j 6 --record`` at
       901a81d
     - SIGNOFF OPEN on the throughput goal alone, 29 checks passed: setup
       +14.6 ps, hold +4.7 ps, 328.0 mW, frozen with 0 changes against the
       base top's aligned database
   * - ``make flat-timing clock-tree MEASURE_FAIL_ON_MISS=1``
     - pass: func setup +9.3 ps (SS), hold +3.9 ps (FF), shift hold +3.9 ps
       (FF), no endpoint unconstrained; the top's flops 414.3 to 475.9 ps
       (61.6 ps of skew at SS, 80.8 ps at FF), the partitions' pins 199.4
       to 253.3 ps, 89.9 ps across the levels at SS (87.3 ps at FF)
   * - ``make flat-timing clock-tree MEASURE_FAIL_ON_MISS=1
       MEASURE_REVISION=eco``
     - pass: func setup +10.4 ps (SS), hold +4.7 ps (FF); ``sca_stats_eco``'s
       pin at 203.3 ps and its flops 428.6 to 484.8 ps; 81.2 ps across the
       levels at SS (80.8 ps at FF)
   * - ``scripts/scan_shift.py --level inhassoro_sca --stage final`` and
       ``make scan-shift-inhassoro_sca_eco``
     - pass on both tops' chains (7,027 and 45 flops)
   * - ``make cell-report``, also with ``MEASURE_REVISION=eco``
     - top 17.0% SLVT of 36,573 cells; whole chip 25.4% of 188,309 (ECO
       revision 26.2% of 192,341)
   * - ``make handoff``, also with ``HANDOFF_REVISION=eco``
     - every level's views, netlists, extractions, SDC, timing and IR
       reports; the tops' timing reports give the same slack as sign-off
       (setup +14.6 ps at SS, hold +4.7 ps at FF, no unannotated net, no
       unconstrained endpoint)

The ECO revision's skew across the levels, 102.2 ps on the layout of
a8b2455's flow, is now inside its limit, and the base revision reads 89.9
ps (86.7 ps before): ``u_stats``'s flops come about 20 ps earlier and now
set the base's earliest, 407.0 ps. The leaf of 14 ``u_forward`` registers
that stood at 403.0 ps is no longer the top's earliest (414.3 ps).

Build folder
------------

The stages ran in clones of the repository. The first clone made for this
pass had fresh file dates, so its make rules that go by date wrote the
partitions' timing views again and streamed their GDS again into the shared
build folder. The views came out byte for byte the same; the GDS differed
from the signed-off files in their time stamps, which the top's levels
check compares. They were copied back from the base hand-off folder, whose
copies carry the sums that the partitions' sign-off runs recorded, before
either top's run. Later stages of this pass ran in a build folder of their
own and were copied into the main one. That pass ended with the top of
3380a7f and its sign-off run in the build folder, and the flow of ed8a211
built the top of a8b2455 again from the top's ``14_eco.odb`` with
``make gds-inhassoro_sca``.
