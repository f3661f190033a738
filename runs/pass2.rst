Second routing pass
===================

This record covers the runs that rebuilt every level from synthesis on a new
machine, on the RTL of commit ddd38c1, with the flow changes of commits
8e8a826 to bb19011. Each flow stage ran at 6 threads (``NUM_CORES``), the
partitions side by side; sign-off runs used ``-j 4``. Timing is at SS with
30 ps setup uncertainty and 5% derates unless FF is named. Summary lines of
every sign-off run are in ``runs/signoff/``, named by level and commit, and
``runs/signoff.csv`` holds the figures that ``--record`` wrote last for each
level.

Rows, grid and clock pin (commit 8e8a826)
-----------------------------------------

The first sign-off run of the lane (commit 661aaa0, *Partition clock trees
and routing*) had failed on five checks. Three of them were answered before
the partitions were rebuilt:

* ``cut_rows`` with the 1 um keep-out halo runs before ``pdngen``, so that no
  rail lies on a macro's obstructions;
* the partitions' M5 straps went from a 5.4 um to a 2.7 um pitch, because
  the register files' 8.36 um wide M4 bars met only one or two straps of
  each rail;
* the ``core_clk`` pin is 0.072 um wide, since 0.048 um, an even multiple
  of the minimum width, broke M5.W.3.

Global-route repair also gained 20% slew and 10% capacitance margin and a
12 ps hold margin, and detailed routing stops after 30 iterations.

The lane, built with these changes (tree stage -1.4 ps, global route -130.0
ps after repair, detailed route 0 violations), was signed off with
``signoff run signoff/sca_hash_lane.toml -j 4 --record``
(``sca_hash_lane_8e8a826.txt``): grid, lvs, drc and routing passed, and
static drop fell from 1.80% to 0.81% on VDD and from 1.64% to 0.74% on VSS,
against 1.0%. The run failed only because the pending rows of those three
checks no longer matched a failure, and they were removed. Slack (-131.3 ps)
and electrical (8 pins over 320 ps) stayed open.

``sca_stats`` did not converge in that pass either: 42 violations after the
30 iterations, all shorts and spacing on M5 and M6 at x = 0 and x = 69.55 um,
where M6 signal pins, placed before the grid, met the M6 straps that reach
the die edge as supply pins. Its side pins have been on M4 alone since
commit 610e646.

Register file clocks (commit 610e646)
-------------------------------------

The lane's worst path after detailed routing began at a register file read
clock that arrived at 248.5 ps with 269 ps of slew: its feed buffer stood
2 um below the macro, while the clock pins lie 25.7 um up its side, and one
``BUFx12`` drove 70 fF. With the buffer beside the pins, trial runs from the
same placement gave:

.. list-table::
   :header-rows: 1

   * - Lane, SS
     - Macro insertion at global route
     - Setup after global-route repair
     - TNS
   * - Feed below the macro
     - 172.0 to 268.4 ps
     - -130.0 ps
     - -3,546 ps
   * - Feed beside the clock pins
     - 184.9 to 196.0 ps
     - -98.6 ps
     - -1,698 ps

Two ideas were tried in the tree stage and dropped on their trial figures:

* taking every clock gate off the tree and feeding each from the tree
  buffer of the right arrival: 148 feeds overloaded the few buffers that
  were chosen, and the flops spread from 262 to 381 ps;
* removing the buffers below the 36 gates with less than 60 ps of enable
  slack and feeding those gates late: the feeds moved in every round without
  settling, and the flops spread over 127 ps.

The remaining worst paths of the lane are input ports: the tree stage puts
hold buffers behind ``in_data`` (minimum input delay 0 at the mean register
arrival), which end up on 16 fF wires in the routed partition and take
386 ps from the port to the channel register.

Partitions after detailed route
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sca_hash_lane`` (610e646)
     - ``sca_stats`` (610e646)
   * - Detailed route violations
     - 0 (750 s)
     - 0 (961 s)
   * - Setup at SS, stage report
     - -77.2 ps, TNS -1,597 ps
     - -37.5 ps, TNS -37.5 ps
   * - Setup at SS, sign-off
     - -98.9 ps, 56 of 8,942 endpoints
     - -47.7 ps, 2 of 12,978 endpoints
   * - Hold at FF, sign-off
     - +5.6 ps
     - +6.7 ps
   * - Flop insertion at SS, from the clock pin
     - 213.8 to 288.8 ps
     - 282.0 to 331.5 ps
   * - Cells, cell area
     - 27,499, 4,003.9 um2
     - 46,753, 6,493.8 um2
   * - Static drop, VDD and VSS
     - 0.81%, 0.74%
     - 0.83%, 0.86%
   * - Power (sign-off, TT)
     - 69.7 mW
     - 28.0 mW
   * - Sign-off verdict
     - OPEN: slack, electrical
     - FAIL: slack, rtl

The insertion figures come from the stages, with the constraints' driving
cell on the clock port. The views written for the top, without that cell,
give a mean flop insertion of 207.5 ps for the lane and 240.0 ps for
``sca_stats`` at SS.

``sca_stats`` failed the rtl check: synthesis folds the unpacked 8 x 40 bit
line buffer array into two 160-bit words, so 320 registers of the netlist
carry names that do not follow the RTL, while the outputs are equivalent
(equiv passed). A packed array keeps the names, but a trial synthesis with
it moved the area of ``sca_stats`` by 0.5% (5,637.2 against 5,608.6 um2),
which changes every level's outline, so the change waits for the next full
pass. The lane's electrical misses are five write-data loads 40 um from
their ``BUFx2`` drivers (worst 504 ps).

Pixel bus order (commit bb19011)
--------------------------------

The top's first global route overflowed (see *Top level* below), because
the pixel buses lay packed near the middle of the west edges in orders of
their own. ``sca_stats`` was rebuilt from its pins with ``in_data`` spread in
bit order (the lane was not rebuilt):

.. list-table::
   :header-rows: 1

   * - ``sca_stats``, SS
     - pins by ``place_pins`` (610e646)
     - pins in bit order (bb19011)
   * - Global route, after repair
     - -10.4 ps
     - +17.7 ps
   * - Detailed route
     - -37.5 ps, 0 violations
     - +17.9 ps, 0 violations (1,074 s)
   * - Hold at FF, detailed route
     - +6.7 ps
     - +2.3 ps
   * - Flop insertion from the clock pin
     - 282.0 to 331.5 ps
     - 275.8 to 315.4 ps (spread 39.6 ps)
   * - Cells, cell area
     - 46,753, 6,493.8 um2
     - 47,078, 6,420.1 um2
   * - Hold buffers, tree stage and global route
     -
     - 3,903 and 1,886

Its views give a mean flop insertion of 236.7 ps at SS, 158.1 ps at FF and
186.0 ps at TT. Its whole sign-off run (``sca_stats_bb19011.txt``) passed
slack, setup +17.9 ps and hold +2.3 ps, with static drop 0.83% on VDD and
0.85% on VSS and 28.0 mW; it failed only on the pending row of slack, now
removed, and leaves the rtl register names open.

Scan shift through the routed partitions passed (``scripts/scan_shift.py
--stage final``): the lane's one chain of 4,123 flops and ``sca_stats``'s one
chain of 6,307 flops, 257 bits each. The four-state reset check passed.

Top level
---------

The top was placed on the routed views of both partitions. Its tree stage
needed two changes (commits 65e360e and 9607987):

* The tree builder balanced the gated branches against the free ones to
  within about 140 ps (gated flops 373 to 430 ps, free ones 455 to 514 ps at
  SS, trial on the first placement), and hold repair stopped at its buffer
  limit (``RSZ-0060`` after 6,813 buffers, -66.6 ps left). Each gate whose
  flops come more than 15 ps ahead of the mean free flop now gets a buffer in
  front of its clock pin for every 20 ps.
* The partition feeds, placed at the partitions' clock pins, slowed the tree
  buffers they hung on and the free flops under them by up to 50 ps; they now
  stand beside their source. On the final placement the core flops of the
  top then spanned 411 to 511 ps in the trial, and the top's hold repair may
  add buffers up to half the instance count.

The tree stage of the top then ended at setup +8.4 ps and hold +0.6 ps (FF),
with the partition clock pins at 214.6 to 331.9 ps: the feeds of the lanes
came up to 103 ps later than wanted (the feed refinement kept moving them
without settling), which the cross-level skew target will show.

Global route overflowed. The first run, with the pixel buses packed by
``place_pins``, left 20,437 units after 50 iterations (37 minutes), 14,267
of its congested cells over ``sca_stats``: 480 nets from the 12 um input strip
to ``sca_stats`` ran along the strip in another order than the pins. With the
buses in bit order (commit bb19011), two iterations left 72,742 units, most
over the lanes (4,433 congested cells over lane 2 and 3,622 over lane 0,
nets of repair and hold buffers and ``lane_cfg_data``), and ten iterations
left 7,999 units (M4 5,041, M2 2,410, M6 487), 6,413 of the congested cells
over ``sca_stats``. The top's global route now goes on with its overflow after
ten iterations and its detailed route stops after five, so that it reaches a
GDS and a sign-off run that report every marker. On the global-route wires
setup was -344.9 ps and hold -284.1 ps at SS; hold repair on the overflowed
routes had not finished one pass after 15 minutes (3,964 endpoints), so the
top skips the repair of the global-route stage (commit after 114d569).

Detailed routing of the top then stopped in pin access, before its first
iteration:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lane2/core_clk (sca_hash_lane).
   [ERROR DRT-0073] No access point for u_lane0/core_clk (sca_hash_lane).
   [ERROR DRT-0073] No access point for u_stats/core_clk (sca_stats).

A top VDD strap on M5 ran flush with those three pins (x 152.496 to
152.616 um against a pin at 152.616 to 152.688 um). With the top's M5 straps
moved to a 1.65 um offset (commit 9b20573) the global route gave setup
-228.1 ps and hold -201.9 ps at SS (-217.4 ps at FF) and the three errors
came again, while ``u_lane1`` and ``u_lane3``, with the same abstract and
orientations, found access. A trial that moved ``u_lane0``, ``u_lane2`` and
``u_stats`` to the east lanes' x phase on the 0.576 um common grid of the M3,
M5 and M7 pitches cleared ``u_lane2`` but not ``u_lane0`` and ``u_stats``,
and was not kept. The cause is open; the top has no detailed route, GDS or
sign-off run in this pass.

The cause of the overflow is the channel plan: the top's logic sits in strips on both sides
of ``sca_stats`` and of the lanes, whose obstructions cover M1 to M6, so every
east-west net must find one of the channels, and repair and hold buffers
placed by the global placer on the far side of a partition make nets that
cannot. The next floorplan needs placement regions for the top's modules by
strip, and the channel budget recounted with the buffers.
