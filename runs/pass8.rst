Eighth routing pass
===================

This record covers the top's runs after the sign-off run of 2f11768
(*Seventh routing pass*), on the same partitions and the same RTL
(eed04e0). Every flow stage ran at 6 threads (``NUM_CORES``). Timing is at
SS with 30 ps setup uncertainty and 5% derates unless FF is named.

What the run of 2f11768 left
----------------------------

Its sign-off run failed slack, electrical and clocks in func mode. Read
from its reports and databases:

* FF hold -8.1 ps at three scan paths between output FIFO words; only
  threshold swaps ran after detailed routing, which had taken FF hold from
  -5.4 ps (global route's repair) to -9.5 ps;
* 37 pins over the 320 ps slew limit at SS. The flow's own extraction of
  the detailed route read the same slews as sign-off at the 18 data pins
  (long wires out of ``BUFx16f`` repeaters, the output FIFO's read muxes
  with ``INVx1`` drivers, its write data bit 0 on a ``BUFx2`` with 32 loads).
  The other 19 were leaf buffer inputs of the port registers' tree: two of
  its nets ran from their buffer at x = 208 um to 10 and 13 leaf buffers at
  the west edge, 120 um away and spread over 64 um. The tree stage had
  estimated 263 to 307 ps of slew there, global route 308 to 347 ps;
* five clock pins of output FIFO word 20 at 69.0 ps of slew at TT: their
  leaf buffer drove five flops 23 um to its south and two 24 um to its
  north;
* the skew among the top's flops, 129.6 ps at SS (limit 100), had both its
  ends in the port registers' tree: 238 flops behind those two slow nets at
  510 to 523 ps, and 217 flops that the tree stage had put at 370 to 395 ps
  against a median of 470 ps (393 to 405 ps once routed);
* flat timing's FF hold miss (-20.5 ps, ``u_stats`` into ``u_forward``),
  which the views do not show.

Changes (04e8d9c)
-----------------

* ECO stage, top only: after the threshold swaps, slew and hold are
  repaired on the detailed route's parasitics and the changed nets are
  routed again (``route_eco``, see *Physical design*, section *Routing*).
  ``repair_design`` alone found 12 drivers over its margin and resized 3,
  since it judges its own wire estimate; each driver of a data pin over
  290 ps now takes the next cell of its kind with at least twice the drive,
  or, with none stronger, gets a ``BUFx12f`` halfway to its farthest load.
  Hold repair derates the partitions' early delays as global route does.
* Tree stage, top only: slow tree nets get a relay buffer at their far
  loads, leaf nets whose registers span more than 40 um are halved onto a
  second buffer, and leaves more than 50 ps ahead of the median get delay
  buffers (section *Clock tree*).
* The top's steps make their clock buffers and move their pins through two
  shared procedures. The tree stage's database came out byte for byte the
  same with and without them (both runs from the same placed database).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ECO of 04e8d9c without the driver swaps, on 2f11768's routed database
     - 116 hold buffers, 3 cells resized, 238 nets routed again, 0 DRC
       markers (711 s); after its own extraction setup +15.7 ps, FF hold
       +5.0 ps; the 37 slew pins of 2f11768 still there
   * - ECO of 04e8d9c on 2f11768's routed database
     - 11 drivers swapped and 10 halfway buffers, then 116 hold buffers;
       268 nets routed again, 0 markers (637 s); setup +15.7 ps, FF hold
       +5.0 ps. Sign-off (``--only slack,electrical,clocks,routing`` and
       ``--only clocks``, own folders): func slack met at every corner
       (setup +15.7 ps at SS, hold +5.0 ps at FF),
       routing passes, 19 slew pins left (the leaf buffer inputs of the two
       tree nets, up to 349.6 ps), five FIFO clock pins at 68.96 ps of slew
       at TT. ``make flat-timing``: func FF hold +5.0 ps (-20.5 ps before);
       ``make clock-tree``: 128.8 ps of skew among the top's flops
   * - 04e8d9c, from the floorplan (run twice, in a trial folder and in
       ``build/``, with the same databases byte for byte)
     - see below
   * - 04e8d9c with each lane's clock pin brought within 8 ps of the latest
       lane's, ``u_stats``'s within 5 ps of its target and leaves raised to
       40 ps below the median (trial, not kept)
     - one ``BUFx12`` (about 20 ps) in front of the feeds of lanes 0 to 2
       and of ``u_stats`` overshot the 8 ps window (lanes at 246.5 to
       254.4 ps, ``u_stats`` 14 ps past its target); 137 delay buffers
       before 47 leaves. Setup -192.7 ps after global route's repair and
       -151.4 ps after detailed routing, with FF hold -6.3 ps, so that the
       ECO stage's first threshold round was undone for hold; stopped there

Run of 04e8d9c
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree (123 s)
     - two relay buffers (the two port register nets, at 256.3 and 308.5 ps
       of estimated slew); 38 leaf buffers for leaf nets over 40 um; 92
       delay buffers before 32 leaves earlier than 416.2 ps (median
       466.2 ps); setup -53.3 ps and FF hold +4.4 ps after legalizing
       (-55.9 ps and +5.9 ps on 2f11768)
   * - Global route (580 s)
     - no overflow; setup -114.1 ps before repair and -151.8 ps after it
       (-47.5 ps on 2f11768), FF hold +1.6 ps. The worst path, the reset
       into ``u_merge/walk_finished``, ended on a repeater's net with 501 ps
       of slew at the D pin after the incremental route
   * - Detailed route (1,083 s)
     - 0 violations; setup -89.2 ps, FF hold -11.4 ps
   * - ECO (648 s)
     - 242 cells to SL (setup +20.0 ps); 15 drivers swapped and 11 halfway
       buffers, none left over 290 ps; 257 hold buffers; 554 nets routed
       again, 0 markers; after its own extraction setup +23.9 ps, FF hold
       +5.0 ps
   * - Finish
     - 35,576 cells, 5,529.7 um2

The same run in a trial folder had been judged with ``--only
slack,electrical,clocks,routing`` first (own folder); its figures equal
those below.

Sign-off of 04e8d9c
-------------------

A whole ``signoff`` run (``-j 6``, ``--record``; drc 2,247 s) gives SIGNOFF
OPEN with 27 checks passed and only slack and goals open, each under its
pending row (``runs/signoff/inhassoro_sca_04e8d9c.txt``):

* func setup and hold are met at every corner: setup +12.8 ps at SS (the
  reset pin's path to its synchronizer), hold +5.0 ps at FF and +10.5 ps at
  TT; shift-mode hold is met too. Open: the reset pins' shift-mode paths
  (-2.49 ns), the limit row;
* electrical passes: no pin over the 320 ps slew limit (worst 282.9 ps at
  SS, an output port buffer), 37 on 2f11768;
* clocks passes: clock slew at most 45.4 ps at TT (69.0 ps on 2f11768),
  every port register within 32.6 ps of the mean;
* routing, lvs, drc, ir (1.99% on VDD, 1.91% on VSS), grid, power,
  macros, equivalence, rtl, gate simulation, bench, coverage, crossings,
  levels and mutants (28 of 30, 19 of 20; the same three survivors
  as on 2f11768, in behaviour that the ports cannot show, as *Verification*
  describes) pass;
* goals: 525 cycles per CTU and 363 cycles of latency, as before.

Scan shift through all seven chains of the whole chip passes on this
database (2,068 s). ``make cell-report``: the top 21.6% SLVT of 35,576
cells, the whole chip 26.1% with four lanes, 36.7% of the top's free core.
``make flat-timing`` and ``make clock-tree`` on this run's extraction
(headers ``04e8d9c-dirty``: the uncommitted files were these records):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Flat setup, func
     - +12.8 ps
     - +180.8 ps
   * - Flat hold, func
     - +22.9 ps
     - +5.0 ps (2f11768: -20.5 ps)
   * - Flat setup and hold, shift
     - -2.50 ns (reset pins), +26.2 ps
     - -2.33 ns, +5.2 ps
   * - Top's flops
     - 413.4 to 511.6 ps, skew 98.2 ps (2f11768: 129.6 ps)
     - 270.3 to 363.4 ps, 93.1 ps
   * - Lanes' flops, pins
     - 413.0 to 513.9 ps; pins at 219.5 to 247.7 ps
     - pins at 148.9 to 173.9 ps
   * - ``sca_stats``'s flops, pin
     - 410.5 to 462.9 ps; pin at 202.9 ps
     - pin at 133.0 ps
   * - Skew across all levels (limit 100)
     - 103.4 ps (MISS; 2f11768: 129.6 ps)
     - 95.7 ps
   * - Inside a lane, inside ``sca_stats``
     - 72.6 ps, 52.4 ps; insertion from the pin up to 266.3 ps
     - 56.5 ps, 34.3 ps

Across the levels the skew is now set by the partitions' pins: the lanes'
pins came 28 ps apart once routed (the tree stage had them within 17 ps)
and ``u_stats``'s 16 ps before its target, so ``u_stats``'s earliest flop
and ``u_lane3``'s latest stand 103.4 ps apart. Six of the top's flops stand
above 490 ps (four ``u_sets`` flops on one leaf at 509.8 ps and one behind
a split leaf's second buffer at 511.6 ps). The trial above, which balanced
the pins in the tree stage, overshot and lost setup.

Clock pins realigned in the ECO stage (5633d21)
-----------------------------------------------

The skew across the levels of 04e8d9c came from pins that routing made
early, which only routed timing shows. The ECO stage now measures the
partition pins and leaves on the detailed route's parasitics and puts
delay buffers in front of the early ones before its slew and hold repairs
(*Physical design*, section *Routing*). Three runs of that stage on the
routed database of 04e8d9c, 6 threads (trial folder; the first two with
8 and 6 threads before the FF allowance was raised):

.. list-table::
   :header-rows: 1

   * - ECO
     - Result
   * - buffers as now, hold repaired on this session's readings
     - setup +20.3 ps, FF hold -2.7 ps at input strip flops behind delayed
       leaves: their nets had lost their extracted wires in the session,
       so the delayed clock pins read early and hold repair missed them
   * - clock pins that read early take the difference as hold
       uncertainty, at 9 ps a buffer at FF
     - 5,523 pins corrected (up to 16.0 ps), 359 hold buffers; setup
       +24.9 ps, FF hold -1.1 ps at three of those flops; ``make
       clock-tree`` on its own extraction: 93.3 ps across the levels at SS
   * - the same at 13 ps a buffer (5633d21)
     - 33 buffers (lanes 0 and 1 at 218.6 and 217.6 ps against 235.7 ps,
       ``u_stats`` at 199.6 ps against 216.3 ps, 30 leaves below 421.9 ps),
       506 hold buffers, 1,079 nets routed again, 0 markers (882 s); setup
       +24.7 ps, FF hold +2.4 ps; on its own extraction 93.1 ps of skew
       across the levels at SS, flat setup +2.6 ps at SS and hold +2.4 ps
       at FF

Run of 5633d21
~~~~~~~~~~~~~~

The top ran again from its floorplan on the committed flow (its steps'
file changed, which every top stage reads). Every stage up to the detailed
route gave the databases of 04e8d9c byte for byte, and the ECO stage the
database of the third trial above byte for byte; the finish stage left
35,858 cells and 5,562.8 um2.

A whole ``signoff`` run (``-j 6``, ``--record``) gives SIGNOFF OPEN with 27 checks passed and only slack
and goals open, each under its pending row
(``runs/signoff/inhassoro_sca_5633d21.txt``, recorded in
``runs/signoff.csv``):

* func setup +10.0 ps at SS (the reset pin's path to its synchronizer),
  hold +2.4 ps at FF and +10.9 ps at TT; shift-mode hold met. Open: the
  reset pins' shift-mode paths (-2.49 ns), the limit row;
* electrical passes (worst slew 282.9 ps at SS), clocks passes (clock slew
  at most 45.4 ps at TT, port registers within 30.6 ps of the mean);
* routing, lvs, drc (2,383 s), ir (1.99% on VDD, 1.91% on VSS), grid,
  power, macros, equivalence, rtl, gate simulation, bench, coverage,
  crossings, levels and mutants (28 of 30, 19 of 20, the same survivors)
  pass;
* goals: 525 cycles per CTU and 363 cycles of latency.

Scan shift passes on all seven chains of the whole chip (2,005 s). ``make cell-report``: the top 21.5% SLVT of 35,858 cells,
the whole chip 26.1%, 37.0% of the top's free core. ``make flat-timing``
and ``make clock-tree`` on this run's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Flat setup, func
     - +2.6 ps (04e8d9c: +12.8 ps)
     - +173.5 ps
   * - Flat hold, func
     - +23.0 ps
     - +2.4 ps (04e8d9c: +5.0 ps)
   * - Flat setup and hold, shift
     - -2.52 ns (reset pins), +25.3 ps
     - -2.34 ns, +6.3 ps
   * - Top's flops
     - 421.5 to 512.2 ps, skew 90.6 ps
     - 276.0 to 363.8 ps, 87.7 ps
   * - Lanes' pins
     - 239.6 to 248.4 ps (04e8d9c: 219.5 to 247.7 ps)
     - 163.0 to 174.4 ps
   * - ``sca_stats``'s flops, pin
     - 431.2 to 483.6 ps; pin at 223.6 ps (04e8d9c: 202.9 ps)
     - pin at 146.7 ps
   * - Skew across all levels (limit 100)
     - 93.1 ps (04e8d9c: 103.4 ps)
     - 87.7 ps
   * - Inside a lane, inside ``sca_stats``
     - 72.6 ps, 52.4 ps; insertion from the pin up to 266.3 ps
     - 56.5 ps, 34.3 ps

Flat setup at SS fell from +12.8 ps to +2.6 ps: the delayed lane pins and
leaves take time from the paths they launch, and no threshold swap runs
after the realignment, which follows the swaps in the ECO stage.
