Sixth routing pass
==================

This record covers the top's runs on the partitions signed off at f6c6087,
from global placement on (the floorplan, pins, grid, taps and scan stages
are those of 3fe395a's flow, which later commits do not change). The
partitions were not run again. Each flow stage ran at 6 threads
(``NUM_CORES``) and the trials at 2 to 4. Timing is at SS with 30 ps setup
uncertainty and 5% derates unless FF is named.

Supply bumps
------------

The run of 16fbbb3 read its worst static drop at the walkers' tree macros
at the die's east edge (2.18% on VDD, 2.30% on VSS). The bump columns,
eight a rail and 48 um apart, began at each rail's first M9 strap, 8 um
from the west edge, and ended 29 um from the east edge. The bump points
were written again with the first column at each of the first straps, and
sign-off's ir check alone (``signoff run --only ir``) judged each set on
the routed top of 16fbbb3:

.. list-table::
   :header-rows: 1

   * - First column at strap
     - VDD
     - VSS
   * - 0 (16fbbb3)
     - 2.18% (tree macro)
     - 2.30% (tree macro)
   * - 1
     - 2.09% (tree macro)
     - 2.17% (tree macro)
   * - 2
     - 2.01% (tree macro)
     - 2.06% (``u_lane3``)
   * - 3
     - 1.99% (tree macro)
     - 2.04% (``u_lane3``)
   * - 4
     - 2.01% (tree macro)
     - 1.91% (``u_lane3``)
   * - 5
     - not run
     - 1.90% (tree macro)
   * - 6 (seven columns)
     - not run
     - 2.60% (tree macro)

``flow/scripts/power_sources.tcl`` now starts VDD at strap 3 and VSS at
strap 4 (c39d844). The bump count (28 a rail) and the 50 um spacing of a
rail are unchanged. On the routed top of 7101084 below, sign-off read
1.99% on VDD (13.9 mV at a tree macro) and 1.91% on VSS (13.4 mV at
``u_lane3``): the ir check passes and its pending row is removed. VDD has
0.01 points of margin.

Walk scheduler placement
------------------------

On 16fbbb3 all 60 failing setup endpoints ran through ``u_sets``. Its
global placement left 24 of its 194 cells over ``u_stats`` or in the input
strip; legalization put them west of ``u_stats``, so the walk start logic
ran from its flops beside ``u_stats`` to an OR4 in the input strip and back
through the south edge channel (0.45 ns of the 1.1 ns path) before the
die-wide wire to the counts. The placement stage now moves the western
cells of every module that has 85% or more of its cells east of
``u_stats``'s centre to the channel east of it (``gather_east`` in
``top_strips.tcl``); in this run that was 24 cells of ``u_sets`` and one of
``u_credits``. Modules of the input strip are left alone.

Scan chain end
--------------

The top's core_clk chain ended at the north end of the decision strip and
reached ``scan_out[5]`` at the south edge through ten buffers, 60 ps over
its 0.5 ns output budget in func mode. The scan order now cuts the decision
strip in two halves, so that the chain goes up the west half and down the
east half; on 7101084 ``scan_out[5]`` has +160.9 ps and ``scan_in[5]``
+190.0 ps.

Hold at the partitions' boundaries
----------------------------------

Flat timing of 16fbbb3 read FF hold at -57.5 ps where the top's sign-off,
timed with the partitions' views, read -26.8 ps, both worst from
``u_stats``'s ``fwd_data`` into ``u_forward``. A session on the routed
``sca_stats`` alone gives 218.8 ps from its clock pin to ``fwd_data[155]``
at FF without derates (218.8 ps min, 226.8 ps max), and the first point of
its FF view's table 229 ps; flat timing reads 190.5 ps for the same stretch
with the 0.95 early derate (200 ps without). The views are written one
corner a session, so they carry no other corner's delays; where the rest of
the difference comes from was not traced. For its hold repair, global route now derates the
partitions' early delays to 0.83 (0.87 on top of 0.95) and repairs hold
again after its last slew repair; sign-off and the reports keep the views
as written.

A first global route with a 25 ps hold margin as well took 7,345
endpoints, almost every flop of the top, into hold repair, and was stopped;
the margin stays at 5 ps.

Run of 7101084
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global placement to detailed placement
     - 24 + 13 + 187 + 13 s; 25 cells moved east of ``u_stats``
   * - Tree (175 s)
     - top flops at a mean of 449.3 ps; setup -46.9 ps, hold +3.1 ps at FF
       after repair and legalization (16fbbb3: -227.0 ps, +2.6 ps)
   * - Global route (1,575 s)
     - 75 units of overflow; before repair setup -829.9 ps (tree queue to
       the tree macros, not yet buffered) and FF hold -27.8 ps; after
       repair setup -59.4 ps (was -251.3 ps), FF hold +0.3 ps, 578 hold
       buffers
   * - Detailed route (1,084 s)
     - 0 violations; setup -67.7 ps, FF hold -13.2 ps
   * - ECO (46 s)
     - 94 cells to SL, setup -14.6 ps
   * - Finish
     - 33,164 cells, 5,208.6 um2
   * - Sign-off (``-j 8``, 2,196 s)
     - FAIL only because the ir check now passes under its pending row
       (removed since); open: slack, clocks, electrical, goals

Sign-off's figures, from ``runs/signoff/inhassoro_sca_7101084.txt``:

* routing, lvs, drc, ir, grid, power, macros, mutants, rtl, equivalence,
  gate simulation, bench and coverage pass;
* setup -14.6 ps at 11 endpoints, all from ``u_sets/walk_set``, whose flop
  stands beside ``u_stats`` and selects the set in the counts and walkers
  in the decision strip (on the global route's database, with the
  placement's wire estimate, 449 ps of the path was repeated wire across
  the die and 488 ps the counts' own logic);
* FF hold -13.2 ps at 72 endpoints (0.22 ns in all): 48 from ``u_stats``'s
  forward data into ``u_forward``, the others scan shift paths and the tree
  queue's gated entries; the worst capture clock leaf of ``u_forward``
  took 120 ps for 10.4 fF;
* the reset pins' shift-mode paths (-2.49 ns), unchanged and a limit row;
* 18 pins over the slew limit at SS (worst 1.182 ns at ``u_counts``, the
  walkers' ``read_node[7]`` net), 9 output FIFO clock pins up to 72.4 ps of
  slew at TT, and 97 port registers at SS (4 at TT) more than 50 ps from
  the ports' mean: ``u_skid``'s flops come at 377 ps as before, while the
  mean rose from 427.6 ps to 436.5 ps with the top's tree.

The cell report gives the top 25.4% SLVT of 33,164 cells and 26.8% for the
whole chip with four lanes, and 34.7% of the top's free core.

Scan shift through all seven chains of the whole chip passes on this
database (2,479 s). ``make flat-timing`` and ``make clock-tree`` on this
run's extraction give:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Flat setup, func
     - -133.4 ps (16fbbb3: -212.0 ps)
     - +136.1 ps
   * - Flat hold, func
     - +14.6 ps
     - -38.7 ps, TNS -3.3 ns (16fbbb3: -57.5 ps, -9.1 ns)
   * - Flat setup, shift
     - -2.50 ns (reset pins)
     - -2.34 ns
   * - Latest flop, any level
     - 525.4 ps (limit 595)
     - 385.6 ps
   * - Skew among the top's flops
     - 125.3 ps (limit 100)
     - 127.2 ps
   * - Skew across all levels
     - 130.0 ps (limit 100)
     - 127.2 ps
   * - Skew inside a lane, insertion from its pin
     - 72.7 ps, 266.7 ps
     -
   * - Skew inside ``sca_stats``, insertion from its pin
     - 52.4 ps, 260.0 ps
     - 34.3 ps, 169.0 ps

Flat timing's worst setup path is not one that the top's sign-off sees: a
walker's ``ft_valid`` into ``u_stats/request_valid[1]`` reads -133.4 ps
flat, through 270 um of top wire and a hold delay cell at ``u_stats``'s
input (``u_stats/hold3571``, 811.5 ps with its input wire), while sign-off
with the views reads +229 ps at the pin ``u_stats/ft1_valid``. The view's
setup arc for that pin was not examined. Below it, the flat list follows
sign-off: ``u_sets/walk_set`` into the counts at -14.6 ps.

A trial that swapped the cells of hold-failing paths to their slower L
flavour in the ECO stage (hold buffers and launching flops, on the same
layout) found nothing to gain: its first round left the worst FF hold at
-13.2 ps and was undone. It is not in the flow.

Slew limit at the partitions' inputs (trial, not kept)
------------------------------------------------------

Flat timing's -133.4 ps path carries 1,064 ps of slew at ``u_stats``'s
input: the top's net from ``wire808`` (BUFx16f) to ``u_stats/ft1_valid``
has 86.5 fF and no repeater. The views carry no ``max_transition``, so
neither the top's slew repair nor sign-off's slew check sees a limit at a
partition's pins. A trial wrote the views with the cells' 320 ps as
``default_max_transition`` and built the top again from the tree stage on
the flow of 7101084. Global route then found 437 slew violations (1,157
buffers) and the routed top read 289.7 ps at ``u_stats/ft1_valid``, with
no partition pin over the limit; but setup came out at -69.0 ps after
global route's repair and -136.6 ps after detailed routing (11 endpoints
at -14.6 ps on 7101084), again from ``u_sets/walk_set`` into the counts,
and the ECO stage undid its first round for hold (FF hold -6.0 ps). The
run was stopped before its finish stage, for lack of time to sign it off,
and the change to the views is not in the flow.

Not done: the hold and setup misses above were not repaired after routing
(only threshold-voltage swaps run on the routed database), the input
strip's clock was not delayed for the port registers, the slow nets of the
counts were not buffered again, and the views still carry no slew limit at
the partitions' pins.
