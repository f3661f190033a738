Reset pins in scan shift
========================

This record covers the runs after the top's sign-off run of 5633d21
(*Eighth routing pass*), on the same RTL (eed04e0), partitions and top
layout. Every flow stage ran at 6 threads (``NUM_CORES``).

What the run of 5633d21 left
----------------------------

Its sign-off run was open on slack in shift mode only: every path from
``core_rst_n`` and ``enc_rst_n`` to the first stage of its synchronizer
missed by about 2.5 ns (-2.49 ns at SS). The shift constraints gave both
pins the 3.0 ns input budget of every shift-mode port and the 1.0 ns
``set_max_delay`` of the reset bound, which no path from a pin can meet.
Flat timing showed the same paths (-2.52 ns at SS).

In shift mode the resets are no signal of the test: ``scan_en`` selects
every flop's scan input, the clock gates are open and the macros are
disabled, so the reset only reaches data inputs that shift ignores. The
test protocol holds both pins released through shift, and the constraints
now say so.

Changes (699b228)
-----------------

* The top's shift constraints hold ``core_rst_n`` and ``enc_rst_n`` at 1 by
  case analysis (``sdc_reset_held``); the functional constraints leave them
  free, so the reset bound is still timed in func mode. The integration
  notes (section *Scan chains*) tell the tester to keep both pins at 1
  through every shift cycle, and the constraint table of *Physical design*
  lists the exception with its reason.
* The scan shift simulation holds the top's two reset pins at 1, as the
  constraints do; before, it tied them low with the other functional
  inputs.
* A stage counts only the constraint files that its level's flow reads (the
  functional-mode file and the files that it sources). Before, every stage
  of every level counted every file in ``constraints/``, so this edit to
  the top's shift file would have rerun both partitions. The abstracts and
  timing views now list the same files.
* Code shared instead of repeated: the tree stage's gate cloning and the
  top's gate split call one procedure (``clone_gate``); the median and mean
  flop arrivals read one list (``flop_arrivals``); the detailed route and
  the top's ECO extract through ``extract_routed``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
   * - ``signoff run --only slack,crossings`` and ``--only
       sdc,constrained,exceptions,corners`` on the database of 5633d21 with
       the new constraints (own output folders)
     - slack: 36 of 37 items passed, and the 37th only named the pending row
       that nothing failed under any more. Shift setup +0.671 ns at SS,
       +0.770 ns at TT, +0.822 ns at FF; func unchanged (+10.0 ps SS, hold
       +2.4 ps FF). crossings, sdc, constrained, exceptions and corners pass.
   * - Rebuild of every level at 699b228 (``make -j 2 gds-inhassoro_sca``)
     - Every database of both partitions and of the top, and the partitions'
       views, came out byte for byte the same as before the change (sha256
       of each stage's database). The GDS and SPEF files differ only in
       their time stamps. Top detailed route 0 DRC markers, ECO route 0.
   * - ``signoff run`` of ``sca_hash_lane`` and ``sca_stats`` at 699b228
       (``runs/signoff/``)
     - SIGNOFF PASS for both, with the figures of 5ca75c3: lane setup
       +4.1 ps, hold +8.3 ps; ``sca_stats`` setup +5.2 ps, hold +6.3 ps.
   * - First whole ``signoff run`` of the top at 699b228
     - Stopped by hand after its slack check failed: the pending list
       still held the reset row, under which nothing failed. The row was
       removed (8cdbc1c) and the run started again.
   * - Whole ``signoff run`` of the top at 8cdbc1c
       (``runs/signoff/inhassoro_sca_8cdbc1c.txt``)
     - SIGNOFF OPEN with 28 checks passed, open only goals. slack passes
       every item: func setup +10.0 ps SS, +118.3 ps TT, +179.4 ps FF,
       hold +23.0 ps SS, +10.9 ps TT, +2.4 ps FF; shift setup +670.8 ps
       SS, +769.9 ps TT, +821.6 ps FF, hold as in func. electrical, clocks
       (clock slew 45.4 ps at TT), routing, lvs, drc, ir (1.99% VDD,
       1.91% VSS), crossings, mutants pass.
   * - ``make flat-timing clock-tree`` on the sign-off parasitics at 8cdbc1c
     - func SS setup +2.6 ps (the ``core_rst_n`` bound), hold +23.0 ps;
       func FF setup +173.5 ps, hold +2.4 ps; shift SS setup +850.4 ps
       (an output FIFO Gray bit into its synchronizer), hold +25.3 ps;
       shift FF setup +924.5 ps, hold +6.3 ps. Skew across the levels
       93.1 ps at SS, as at 5633d21.
   * - ``scripts/scan_shift.py --stage final --with-partitions`` at 8cdbc1c
     - All seven chains pass with the reset pins at 1 (4,123 flops in each
       lane chain, 6,307 in ``u_stats``, 7,008 and 45 at the top; 1,510 s).
   * - ``make cell-report`` at 8cdbc1c
     - The figures of 5633d21: top 21.5% SLVT of 35,858 cells, chip 26.1%.

Not changed
-----------

The goals stay open: 525 cycles per CTU against 400 and 363 cycles of
latency against 340 (*Lane throughput*). No RTL was changed.
