Sign-off of the last-beat RTL
=============================

The latency change (the run record *Latency of the last beat*) adds a port
to the lane and changes the top, so every level was built again from
synthesis on a machine whose build folder was empty. ``sca_stats`` is
unchanged and came out byte for byte as before. The stages ran with the
flow's fixed thread counts, side by side in two clones of the repository
that share one build folder.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis cells
     - Starting utilization
     - Setup at SS, after routing and the threshold ECO
     - Sign-off
   * - ``sca_hash_lane``
     - 23,753
     - 47.6%
     - -33.9 ps after routing, +3.6 ps after 345 swaps to SLVT
     - SIGNOFF PASS, 28 checks: setup +3.6 ps, hold +8.9 ps at FF, drop
       0.78%, 26,617 placed cells
   * - ``sca_stats``
     - 41,051
     - as before
     - as before
     - SIGNOFF PASS, 28 checks: setup +5.2 ps, hold +6.3 ps at FF, drop
       0.86%

Both sign-off runs (``make signoff-LEVEL JOBS=2``) started at ba2c94a. The
top's walker and tree RTL changed while they ran (below), so their later
bench, gate simulation and mutant steps read the new files of the top; the
partitions' own RTL is that of 3a07709. The excerpts are in
``runs/signoff/sca_hash_lane_ba2c94a.txt`` and
``runs/signoff/sca_stats_ba2c94a.txt``.

Top: the walk start
-------------------

The first top built from the new RTL (3a07709) left a long path at its clock
tree stage, from a register of the walk scheduler ``u_sets`` through the walk
start to ``next_node`` of the east walker:

.. code-block:: text

   timing after legalizing ss: setup WNS -221.9 ps, TNS -1665.1 ps, hold WNS 13.7 ps
   g_walker[1].u_walker/next_node[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1333.31 1555.26 -221.95 (VIOLATED)

The start is decided in ``u_sets`` near the middle of the die and used by
both walkers and by node 0's sum in the count banks, which stand at the tree
macros. The new condition that the tree's register copies be read again
after writes came from those macros as well, so the path crossed the die
twice. Two changes followed, each checked on the bench (every run passes,
``latency_tail`` 334 cycles):

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Placement repair, worst setup
     - Clock tree stage, after legalizing
   * - 3a07709
     - none
     - -108.2 ps
     - -221.9 ps, 210 endpoints
   * - 2f72b37
     - Each walker registers the start
     - +4.0 ps
     - -50.5 ps, at node 0's sum
   * - 05b57bf
     - The tree's readiness for walks, reset fill and copies together, comes
       from one register, and node 0's sum registers the start
     - +0.8 ps
     - -15.1 ps

Global routing of 05b57bf left no overflow and -64.6 ps after repair, at the
registers of ``u_sets`` that take a CTU's ``ctu_id`` when it opens.

Top: routing
------------

On 05b57bf the top's detailed route ended with no violations at -68.4 ps
(the ``set_ctu_id`` registers) and -34.1 ps of hold at FF (scan enables of
the count banks). The threshold ECO swapped 116 cells to SLVT and the top's
own hold repair changed 90 cells and routed 197 nets again:

.. code-block:: text

   eco: 116 cells swapped to SL, setup 18.3 ps, hold -34.1 ps
   top: eco route left 0 DRC violations
   timing after route eco ss: setup WNS 43.0 ps, TNS 0.0 ps, hold WNS 23.3 ps
   timing after route eco ff: setup WNS 206.5 ps, TNS 0.0 ps, hold WNS 5.6 ps

ECO 1 on the new lane
---------------------

ECO 1's stage on the new lane added 41 cells (2 flops), resized 26 and moved
none, but its incremental route stopped at 104 violations on M2 and M3
beside the patch in ``u_merge`` and the power vias there (spacing,
end-of-line and shorts), where the kept wires left no room:

.. code-block:: text

   eco: detailed route left 104 DRC violations
   eco: 41 cells added (2 registers), 0 removed, 26 resized, 0 moved of 26625 (0.00%), 975 nets rerouted

A new stage (``flow/scripts/eco_reroute.tcl``, f601678) routes every signal
net of the lane again in detail on the stage's guides, and the finish takes
its database. It left no violation and setup +4.7 ps at SS. The flow's own
session reads -16.7 ps of hold at FF at the scan enables of the two new
flops, which take ``scan_en`` straight from the port; sign-off holds
``scan_en`` by case analysis and does not time those pins, as in the ECO
of 6d78dc9.

Sign-off of the top
-------------------

``signoff run signoff/inhassoro_sca.toml -j 8 --record`` at 805c218 passed
27 checks and was open on the throughput goal (540 cycles per CTU) alone,
with the latency goal met (334 cycles):

.. code-block:: text

   figures: ... synth_cells=26257 ... power_mw=327.77 period_ns=1 setup_slack_ns=0.018297 hold_slack_ns=0.00563 ...
   FAIL  levels       1 of 2 items passed, 0 s
           fail sca_hash_lane: build/signoff/sca_hash_lane/report.json says PASS, but changed since: rtl/inhassoro_sca.sv, rtl/sca_top_counts.sv, rtl/sca_top_tree.sv
   SIGNOFF FAIL inhassoro_sca (not signed off): 27 passed; failed: levels; open: goals; ...

The lane's run had started at ba2c94a, before 05b57bf changed those files of
the top, which the lane's bench reads. The lane was therefore signed off
again at 2f74683 (SIGNOFF PASS, the same figures), and the top's second
run, at 6ba6d33, is SIGNOFF OPEN with 28 checks passed, on the throughput
goal alone, with the same figures. Its static drop is 1.99% (13.9 mV) at the
feed points of its configuration.

The project's own checks
------------------------

``make -j 4 flat-timing clock-tree SIGNOFF_DIR=... MEASURE_FAIL_ON_MISS=1``
read copies of the sign-off runs' netlists and extractions, since the
lane's second run empties its folder. Every endpoint is constrained in both
modes, and in scan shift the registers behind the clock gates are now timed
(hold +5.1 ps at FF). Two checks miss:

.. code-block:: text

   measure: func ss setup_wns_ps -14.5 MISS
   func ss core_clk inhassoro_sca insertion_max_ps 607.0 limit 595 MISS
   func ss core_clk inhassoro_sca skew_ps 210.4 limit 100 MISS
   func ss core_clk all_levels skew_ps 210.4 limit 100 MISS

The setup miss is the path from ``scan_in[2]`` into the first scan flop of
``u_lane2`` in functional mode, through the top's hold buffer and the lane's
``hold2400``, which takes 306 ps on the 40.9 fF wire from the input buffer.
The top's sign-off, which times the lanes through their views, passes it.
The clock tree of the top now spreads its own flops from 396.5 to 607.0 ps,
and lane 2's clock pin arrives 94 ps after lane 1's, so the skew across the
levels is also 210.4 ps; every partition's own insertion and skew pass.
A session of the same flat design that lists the top's own register clock
pins by arrival (not part of the project) finds the bulk at 400 to 480 ps, a
tail to 556.7 ps in the east walker, ``u_tree`` and ``u_counts``, the five
flops ``u_counts/index_q[15]`` to ``[19]`` alone at 606.9 ps, and the early
end at 396.5 ps in ``u_skid``'s second entry. Without those five the spread
is still 160 ps, so the top's clock tree needs another pass, not a local fix.
Both misses stand in ``signoff/pending``. Scan shift through every chain
passes (lane 4,129 flops, ``sca_stats`` 6,307, the top's 7,027 and 45), and
``make cell-report`` gives 25.5% SLVT over the chip's 188,034 cells.

ECO revision
------------

``sca_stats`` came out as before, and so did ECO 2's stage and its six
repair rounds: -46.0, -18.7, -16.0, -16.0, -1.8 and +12.5 ps of setup at SS.
With the frozen exceptions naming ``hold4021`` in place of every hold cell,
``sca_stats_eco`` is SIGNOFF PASS at 2f74683 (29 checks, setup +8.1 ps, hold
+10.1 ps, 0.25% of cells moved); the exceptions still allow 961 placement
changes, as with ``hold*``, so ``hold4021`` was the only base hold cell that
the pattern covered. Scan shift passes in both ECO partitions (4,131 and
6,337 flops) and in the ECO top (7,027 and 45), and ``make four-state-eco``
passes. The ECO top's rule found the top netlist and both partition
abstracts equal to the base's and swapped ``input13`` and ``input15`` to
SLVT.

The ECO top's whole sign-off run of 2f74683 passed 28 checks (levels with
both ECO partitions, frozen, LVS, drc, drop 1.99%) and failed on hold:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 241 s
           fail hold/func/FF: -0.00365 ns (at least 0), u_forward/lane_data[269]$_DFF_P_/QN to u_lane2/in_data[29]; 2 of 15552 endpoints miss, by 0.005658 ns in all

The rerouted lane ECO's view gives ``in_data[29]`` and ``in_data[62]`` of
``u_lane2`` a hold time of 88.7 ps, against a launch through one register
and one inverter. The ECO top stage of d39a664 swaps those two forward
registers to their RVT twins in place, and ``signoff run
signoff/inhassoro_sca_eco.toml --only slack`` on the rebuilt ECO top reads
setup +18.3 ps and hold +2.7 ps. The whole run on it at d39a664 is SIGNOFF
OPEN on the throughput goal alone, with 29 checks passed (hold +2.7 ps at
FF, 328.5 mW, drop 1.99%).

``make flat-timing clock-tree MEASURE_REVISION=eco`` at 2e94de2, on copies
of the ECO partitions' sign-off runs and of that slack run's netlist and
extraction, finds the same setup miss on lane 2's scan input (-16.0 ps at
SS) and the same clock spread, and also -7.0 ps of hold at FF from
``u_forward/lane_data[269]`` into ``u_lane2/channel_data[29]`` (-5.4 ps at
``lane_data[292]``): timed flat, the lane's input registers hold more than
its view says, and lane 2's clock pin comes about 94 ps after lane 1's. The
top's clock tree is the common cause of the misses of both revisions.
``make cell-report MEASURE_REVISION=eco`` gives 26.2% SLVT over 192,066
cells.
