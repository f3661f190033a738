Seventh routing pass
====================

This record covers a rebuild of every level on a new machine and the top's
runs that followed. Every flow stage ran at 6 threads (``NUM_CORES``).
Timing is at SS with 30 ps setup uncertainty and 5% derates unless FF is
named.

Partitions rebuilt
------------------

The build folder of the earlier machine was gone, so both partitions were
built again from synthesis on the committed flow (5ca75c3, whose changes
since f6c6087 touch the top only). Both came out as signed off at f6c6087:
``sca_stats`` 45,268 cells after routing, the lane's ECO stage ending at
+8.27 ps of hold as before, and whole ``signoff`` runs with ``-j 4`` gave
SIGNOFF PASS on both with the same figures (lane setup +4.1 ps, hold
+8.3 ps; ``sca_stats`` +5.2 ps, +6.3 ps; ``runs/signoff/*_5ca75c3.txt``).
Recording them left ``runs/signoff.csv`` unchanged. A lane floorplan
written again after the top's RTL change below is byte for byte the same
database, so the top's extra register does not move the outlines.

Changes
-------

* RTL (eed04e0): a second walk set register in ``u_sets``, reset and
  toggled on retire exactly as ``walk_set``, feeds the counts and the
  walkers, so that it can stand beside them; ``keep`` stops synthesis from
  merging the two. The sign-off run of 7101084 had failed setup at 11
  endpoints, all from ``walk_set`` across the die. Bench, coverage (100%)
  and mutants pass on the new RTL.
* Views (5ca75c3): the partitions' timing views carry the cells' 320 ps as
  ``default_max_transition``.
* Tree stage (5ca75c3): the top's clock gates are split again to at most 16
  flops (96 more gates); delay buffers go in front of the input strip's
  clock root until its flops are within 10 ps of the other flops' mean (one
  buffer in these runs).
* Global route (5ca75c3): the clock pins of ``u_forward`` and the tree
  queue take 15 ps more hold uncertainty during repair; slew is repaired
  after the last hold repair and hold once more after it.
* Placement (2f11768): the walk set copy, with its driver cells and the
  inverter on its output, moves to the centre of its sinks after global
  placement (the placer had left it beside ``u_stats`` with the rest of
  ``u_sets``); each load of a tie cell gets its own tie cell; the walkers'
  clock pins join the wider hold margin.

Top runs
--------

Each row is one top run from synthesis of eed04e0's RTL, on the rebuilt
partitions. The first ran on the flow of 5ca75c3 with one fix of its input
strip balance (an instance lookup that failed on escaped names); the others
add the changes named. Figures are the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Flow
     - After global route's repair
     - After detailed route
     - After the ECO stage
   * - 5ca75c3
     - setup -90.5 ps, FF hold -1.5 ps
     - -167.8 ps, -32.0 ps
     - round undone for hold; -167.8 ps, -32.0 ps
   * - copy moved to its sinks, walkers' hold margin
     - -69.7 ps, -8.3 ps
     - -96.8 ps, -12.4 ps
     - 250 cells to SL; +16.0 ps, -12.4 ps
   * - the same with tie cells per load (2f11768)
     - -47.5 ps, -5.4 ps
     - -79.1 ps, -9.5 ps
     - 247 cells to SL; +15.3 ps, -9.5 ps
   * - whole ``u_sets`` moved into the decision strip
     - stopped at placement: -70.7 ps after repair (0.3 ps before)
     -
     -
   * - 2f11768's flow with 8 ps more hold uncertainty on every register
     - -218.8 ps, -11.1 ps (1,646 hold buffers)
     - stopped
     -
   * - with a setup repair after the last hold repair (three runs, with
       and without the margin above and the gate split below)
     - -481.8 to -1,118.6 ps: the incremental route after it ended with
       congestion or with hold buffers on nets of 1.2 to 1.7 ns of slew
     - stopped
     -
   * - 2f11768's flow with the output FIFO's clock pins in the wider hold
       margin and the clock gates also split while their flops span more
       than 30 um (two runs: the whole FIFO, then its storage alone)
     - hold repair stopped after 15 buffers at an endpoint it could not mend
       within the margin (``RSZ-0064``: the FIFO's read side, then a storage
       scan input), leaving the rest of the 2,941 endpoints unrepaired
     - stopped
     -

The 5ca75c3 run's signoff clocks and electrical checks (``--only``) showed
what the tree and view changes did: the port register skew passes (97
registers over on 7101084), six output FIFO clock pins still reach 65.4 ps
of slew at TT (nine at 72.4 ps), and the worst slew was a walker's TIELO
driving 45 fF across the die, which led to the tie cell change.

Run of 2f11768
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 25,989 cells (25,979 before the walk set copy)
   * - Global placement to detailed placement
     - 14 + 6 + 65 + 7 s; the copy and two cells moved to the centre of its
       931 sinks at (347.5, 50.4) um; tie cells separated; setup +1.1 ps at
       placement's repair (5ca75c3's flow: -0.3 ps after 758 resizes)
   * - Tree (88 s)
     - 96 gates added to keep 16 flops or fewer; one delay buffer at the input
       strip's root (its 1,487 flops at 472.4 ps, the others at 463.4 ps)
   * - Global route (651 s)
     - no overflow (75 units on 7101084); after repair setup -47.5 ps, FF
       hold -5.4 ps, 1,115 hold buffers
   * - Detailed route (992 s)
     - 0 violations; setup -79.1 ps, FF hold -9.5 ps
   * - ECO (31 s)
     - 247 cells to SL in two rounds, setup +15.3 ps
   * - Finish
     - 35,824 cells, 5,529.1 um2
   * - Sign-off (``-j 6``; drc 2,078 s)
     - SIGNOFF OPEN: every miss under its pending row; open: slack, clocks,
       electrical, goals

Sign-off's figures, from ``runs/signoff/inhassoro_sca_2f11768.txt``:

* routing, lvs, drc, ir, grid, power, macros, mutants (28 of 30, 19 of 20),
  rtl, equivalence, gate simulation, bench, coverage, crossings and levels
  pass; static drop 1.99% on VDD (13.9 mV at a tree macro) and 1.91% on VSS
  (``u_lane3``);
* func setup is met at every corner: +14.3 ps at SS, on the reset pin's
  path to its synchronizer (-14.6 ps at 11 endpoints on 7101084);
* FF hold -8.1 ps at 3 endpoints (18.1 ps in all) and TT hold -1.9 ps at
  one, all scan paths between words of the output FIFO
  (``g_word[23].stored[12]`` QN to ``g_word[21].stored[26]`` SI); 72
  endpoints at -13.2 ps on 7101084;
* the reset pins' shift-mode paths (-2.49 ns), unchanged and a limit row;
* clocks: every port register within 18.7 ps of the mean at each corner
  (97 over at SS on 7101084); five output FIFO clock pins at up to 69.0 ps
  of slew at TT against 60 ps;
* electrical: 37 pins over the 320 ps slew limit at SS, 20 at TT and FF,
  worst 395.3 ps at an output port buffer (``output531/A``), then repeaters
  and the output FIFO's read and write data nets, and 19 leaf buffer inputs
  of the core_clk tree up to 348 ps.

The same database had been judged by an earlier whole run into a folder of
its own, before the pending list was brought up to date, with the same
figures (its record check failed only because it was not recorded).

Scan shift through all seven chains of the whole chip passes on this
database (2,169 s). ``make cell-report`` gives the top 21.0% SLVT of
35,824 cells and 26.0% for the whole chip with four lanes, and 36.7% of the
top's free core. ``make flat-timing`` and ``make clock-tree`` on this run's
extraction (their headers read ``2f11768-dirty``: the uncommitted files were
these records) give:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Flat setup, func
     - +15.3 ps (7101084: -133.4 ps)
     - +185.5 ps
   * - Flat hold, func
     - +7.7 ps
     - -20.5 ps, TNS -629.5 ps (7101084: -38.7 ps, -3.3 ns)
   * - Flat setup, shift
     - -2.49 ns (reset pins)
     - -2.33 ns
   * - Latest flop, any level
     - 522.8 ps (limit 595)
     - 399.7 ps
   * - Skew among the top's flops
     - 129.6 ps (limit 100)
     - 125.1 ps
   * - Skew across all levels
     - 129.6 ps (limit 100)
     - 131.7 ps
   * - Skew inside a lane, insertion from its pin
     - 72.6 ps, 265.8 ps
     - 56.5 ps, 178.5 ps
   * - Skew inside ``sca_stats``, insertion from its pin
     - 52.4 ps, 260.0 ps
     - 34.3 ps, 169.0 ps

The flat list's worst FF hold paths run from ``u_stats``'s ``fwd_data``
into ``u_forward`` (-20.5 ps), where sign-off with the views reads no miss;
the difference between the FF view and the partition itself that
``runs/pass6.rst`` describes remains. The views' slew limit removed the
flat setup miss at ``u_stats``'s inputs.

Not done: the output FIFO's scan hold paths, the slow nets and the FIFO
clock leaves were not repaired after routing (only threshold-voltage swaps
run on the routed database), and the tree was not rebalanced for the skew
across the levels.
