Fifth routing pass
==================

This record covers the top's runs on the partitions signed off at f6c6087,
with the mesh and bumps of 3fe395a. The partitions were not run again. Each
flow stage ran at 6 threads (``NUM_CORES``) and the trials at 4. Timing is at
SS with 30 ps setup uncertainty and 5% derates unless FF is named.

Incremental route after repair
------------------------------

The fourth pass stopped the top in its incremental global route after
repair, which had run for more than 25 minutes. Every call of
``global_route`` sets the router's congestion allowance from its own flags,
so ``-start_incremental`` and ``-end_incremental`` without
``-allow_congestion`` had switched it off. The end of an incremental route
then rips up and routes again every net through an overflowed region, in up
to 31 rounds with a legalization each, and the top keeps 77 units of
overflow from its global route. Both calls now pass the flag at the top. The
global route stage of the fourth pass's tree then ended in 2,223 s, most of
it in the first slew repair (1,050 buffers).

Clock tree drift at global route
--------------------------------

On the fourth pass's tree, the tree stage estimated the top's flops at a
mean of 594.3 ps and at most 628.2 ps, while global route read up to
765.0 ps, the partitions' pins 381.0 to 474.5 ps and FF hold -71.7 ps
(u_counts taking the lanes' count words). Hold repair at that figure had not
ended one pass in 45 minutes in the fourth pass. A comparison of each clock
net's wire delay under both estimates, on the routed database, found the
causes:

* The tree builder put its first buffer at the centre of its sinks, 145 um
  from the ``core_clk`` pin at the south edge, so the port's own driver ran
  that wire. The first buffer's output came at 238.5 ps in global route and
  166.1 ps in the estimate.
* The strip roots at the south ends of the input and decision strips hung
  on a tree branch that went from the pin to the die's centre and back to
  the south edge. Both long nets ran round ``u_lane2`` in global route
  (227 um of route for 143 um between the pins, 268 um for 159 um), which
  put the decision strip's root 113 ps after its estimate.
* The feeds of the partitions and macros picked any tree buffer whose
  arrival suited, however far away. A feed net with a partition or macro pin
  on it counts as a leaf net in global route and runs on the signal layers: a
  lane's feed of 230 um ran on M2 and M3, and a macro's feed of 222 um took
  507 um of route, 237 ps after its estimate.
* The feed refinement stopped after three rounds with 71.8 ps left.

The tree stage now drives the tree from a buffer at the ``core_clk`` pin and
hangs both strip roots on the port's net beside it, so that they are fed
along the south edge channel. Each of the top's feeds gets a head buffer
beside its source and its feed buffer at its pins, so that the long net
between them keeps to the clock layers, and the choice of source pays
0.3 ps for each um. The top refines its feeds in up to eight rounds and goes
back to each feed's best source at the end, since the rounds need not
converge (33.7 ps after six rounds, 217.9 ps after seven).

.. list-table::
   :header-rows: 1

   * - Tree (SS)
     - Tree stage: top flops, mean and latest
     - Tree stage: partition pins
     - Global route: latest top flop
     - Global route: partition pins
     - Global route: macros
     - Global route: hold
     - Overflow
   * - Fourth pass (3fe395a)
     - 594.3, 628.2
     - 360.4 to 435.9
     - 765.0
     - 381.0 to 474.5
     - 549.4 to 551.0
     - -21.3, -71.7 FF
     - 77
   * - Buffer at the pin, eight rounds
     - 529.7, 587.6
     - 280.9 to 318.9
     - 673.8
     - 295.3 to 493.3
     - 527.4 to 687.7
     - -32.2, -142.9 FF
     - 84
   * - Same, with head buffers
     - 529.7, 566.9
     - 297.3 to 321.1
     - 711.5
     - 293.3 to 374.7
     - 475.6 to 692.4
     - -37.4, -90.1 FF
     - 84
   * - Same, clock on M6 and M7 only (not kept)
     - as above
     - as above
     - 585.3
     - 281.8 to 321.2
     - 449.7 to 552.2
     - -28.1, -43.3 FF
     - 575
   * - Strip roots on the port's net, distance cost (kept)
     - 438.4, 468.8
     - 193.6 to 226.5
     - 514.7
     - 202.4 to 233.3
     - 384.5 to 392.5
     - +3.2, -22.6 FF
     - 85
   * - Same, clock on M6 and M7 only (not kept)
     - as above
     - as above
     - 492.8
     - 192.4 to 211.7
     - 362.2 to 369.9
     - -11.2, -22.2 FF
     - 493

Global route's figures are before its repairs. Clock on M6 and M7 alone
followed the estimate most closely but put 493 to 575 units of overflow on
those layers, where the top's M7 straps and the partitions leave little
room, so the clock keeps M4 to M7. With hold at -22.6 ps, the top's global
route repairs hold again (5 ps margin).

Walk scheduler placement
------------------------

With the tree driven from the pin, the top's global route ended its repairs
(1,586 s, 373 hold buffers) at -251.3 ps of setup, TNS -9,473 ps over 76
endpoints, and FF hold -2.9 ps. Every one of the 76 paths ran through
``u_sets``: ``tree_ready`` from the tree or a lane's arrival flag went into
``u_sets``'s walk logic and came back as ``walk_start`` to the counts
(``root_count``, ``root_dominant``), the walkers (``next_node``) and the
output merge (``word_number``). The tree, the counts, the walkers and the
merge stand in the decision strip, while the placer had put ``u_sets``'s 194
cells beside ``u_stats`` at x = 78.5 um, so each of these paths crossed the
die twice in one cycle (-389.7 ps before repair from ``u_tree/tree_ready``
to ``u_counts/root_count[5]``). Its other pins, the decode's CTU events and
``next_set_busy``, are register to register.

A trial moved ``u_sets``'s cells after global placement to the centre of
the counts and the tree (352.0, 94.1 um). The tree stage's setup after
repair improved from -226.2 ps to -80.3 ps, but the decision strip is full:
legalization scattered the 194 cells over 266 um of the channel between the
lane rows and pushed the strip's own cells out, and global route read
773,762 units of demand against 611,243, 382 units of overflow, a latest
flop at 1,333 ps and -3.47 ns of setup. The trial was stopped there and the
move is not in the flow. Room for ``u_sets`` at the strip's west edge, or a
register stage on ``walk_start``, is left open.

Top run on the signed-off partitions (commit 16fbbb3)
------------------------------------------------------

The top was built again from the tree stage with the flow of 16fbbb3 (the
placement stages are those of 3fe395a's flow, which 16fbbb3 does not
change).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree
     - top flops at a mean of 438.4 ps, latest 468.8 ps; setup -227.0 ps,
       hold +2.6 ps at FF after repair
   * - Global route (1,586 s)
     - 85 units of overflow; after repair setup -251.3 ps, hold -2.9 ps at
       FF, 373 hold buffers
   * - Detailed route (1,000 s)
     - 0 violations after 30 iterations, no net to route again; setup
       -272.7 ps, hold -26.8 ps at FF
   * - ECO
     - 113 cells to SL, setup -189.5 ps
   * - Finish
     - 32,775 cells, 5,165.3 um2
   * - Sign-off (``-j 8``, 2,004 s)
     - FAIL only on the pending rows of routing, lvs and drc, which are now
       clean and removed; open: ir, slack, clocks, electrical, goals

Sign-off's figures, from ``runs/signoff/inhassoro_sca_16fbbb3.txt``:

* static drop 2.18% on VDD and 2.30% on VSS, both at the walkers' tree
  macros (2.66% and 3.41% with the former mesh);
* setup -189.5 ps at 60 endpoints, every one through ``u_sets``; scan_out[5]
  60 ps over its output budget; hold -26.8 ps at FF over 153 endpoints,
  the worst from ``u_stats``'s ``fwd_data`` into ``u_forward``;
* 14 pins over the slew limit at SS (worst 1.155 ns at ``u_counts``), two
  output FIFO clock pins at 67.6 ps of slew against 60 ps, one port
  register 50.3 ps before the mean against 50 ps.

The cell report gives the top 26.8% SLVT (27.1% for the whole chip) and
34.4% of its free core. Scan shift through all seven chains of the whole
chip passes on this database (2,540 s). ``make flat-timing`` and
``make clock-tree`` on this run's extraction give:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Flat setup, func
     - -212.0 ps
     - +71.2 ps
   * - Flat hold, func
     - -10.2 ps
     - -57.5 ps (TNS -9.1 ns)
   * - Flat setup, shift
     - -2.49 ns (reset pins)
     - -2.33 ns
   * - Latest flop, any level
     - 508.5 ps (limit 595)
     -
   * - Skew across all levels
     - 124.6 ps (limit 100)
     - 123.4 ps
   * - Skew inside a lane, insertion from its pin
     - 72.6 ps, 266.8 ps
     -

Flat hold at FF is worse than the top's own sign-off (-26.8 ps) at the
partitions' boundaries, and is not repaired.

Not done: the hold misses at FF were not repaired after routing, the slow
nets of the counts were not buffered again, and ``u_sets`` still stands
beside ``u_stats``.
