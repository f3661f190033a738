Physical design
===============

Inhassoro-SCA is built in ASAP7 as two levels. The color-hash lane
(``sca_hash_lane``) and the statistics partition (``sca_stats``) are hardened
first and placed at the top (``inhassoro_sca``) as hard blocks, the lane four
times. Synthesis runs in OpenROAD-flow-scripts. Every step after synthesis is
one of the project's own Tcl stages in ``flow/scripts``, and each stage saves a
database that the next one reads.

Synthesized size
----------------

Every level is synthesized at the slow corner with hierarchy kept, the
platform's adder map switched off and LVT as the first threshold flavour, so
that flops and clock buffers are LVT and logic may use RVT and SLVT.
``DFFHQx4`` is kept out of mapping because it has no scan twin. The first
synthesis of each level gave the figures below. Cell area excludes the
macros. Flops are counted in the first netlists that were placed, and for
``NUM_BANKS`` = 2 in its own synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flops
     - Macros
   * - ``sca_hash_lane``, ``NUM_BANKS`` = 4
     - 21,646
     - 2,890
     - 3,539
     - 8 ``fakeregfile_64x64``
   * - ``sca_hash_lane``, ``NUM_BANKS`` = 2
     - 19,008
     - 2,534
     - 3,247
     - 8 ``fakeregfile_64x64``
   * - ``sca_stats``
     - 40,020
     - 5,237
     - 6,307
     - 4 ``fakeram7_64x28``
   * - ``inhassoro_sca`` (partitions as black boxes)
     - 25,986
     - 3,607
     - 7,086
     - 2 ``fakeram7_64x28``

With the RTL of commit 5a163d9 the lane synthesizes to 23,642 cells with
``NUM_BANKS`` = 4 and 19,799 with 2. Two banks come nearer the plan's 20,000,
but they halve the lane's distinct-color rate (photographic CTUs take about
1,330 cycles against 1,100), and the workload already misses its 400 cycles
per CTU with four banks (525). The lane is therefore built with
``NUM_BANKS`` = 4, 18% over the first estimate.

``NUM_BANKS`` = 2 is set as a parameter of the synthesis run
(``make -f flow/flow.mk synth-sca_hash_lane NUM_BANKS=2 BUILD_DIR=...``), not
in the RTL.

The statistics partition and the top came out at about twice their first
estimates. The placement runs below use the RTL of commit 5a163d9 (lane
23,642 cells, statistics 40,776 cells, top 25,986 cells at synthesis).

The netlists of the present RTL (commit eed04e0) give the figures below,
measured with ``make cell-breakdown`` at commit 0182098. The specification
breaks them down by function (section "Cells by function"). The size check of
sign-off counts the synthesized cells without buffers and ties, and allows
1.5 times the ``cells`` setting of the specification's limits. Every level
passes it (``signoff run ... --only size`` at commit 0182098 on these
netlists).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flops
     - Counted by the size check
     - ``cells`` setting
     - Ratio, at most 1.5
   * - ``sca_hash_lane``
     - 23,698
     - 3,226.9
     - 4,123
     - 21,629
     - 40,000
     - 0.54
   * - ``sca_stats``
     - 41,051
     - 5,336.2
     - 6,307
     - 38,453
     - 42,000
     - 0.92
   * - ``inhassoro_sca``
     - 25,989
     - 3,609.6
     - 7,087
     - 24,498
     - 24,000
     - 1.02

RTL freeze
----------

The RTL was frozen at commit ddd38c1, with the lane at ``NUM_BANKS`` = 4.
The 48% starting utilization of the partitions gave the top an outline of
373.68 um by 186.84 um, a die of 69,818 um2. A later RTL change needs a
reason from a report, a review or a failing test. Two changes followed in
commit f6c6087, both called for by the partitions' sign-off runs at 3f3adad:

* the lane's parked colors take their late park and add decision as a data
  enable behind a clock gate that opens on a condition known from registers
  (setup had missed by 66.4 ps at the gate enables);
* ``sca_stats``'s line buffer is a packed array, so that synthesis keeps its
  register names (the rtl check had found 320 unmatched registers).

The lane then came out 0.864 um wider (119.232 x 81.0 um) and ``sca_stats``
0.432 um wider (69.984 x 173.88 um), while the top keeps its outline of
373.68 x 186.84 um and its decision strip narrows from about 31.6 um to
29.5 um. The throughput and latency misses (see ``signoff/pending``) remain
reasons for a further change, which is open.

A third change followed in commit eed04e0, called for by the top's sign-off
run of 7101084, whose setup missed at 11 endpoints, all from
``u_sets/walk_set``: that flop stands beside ``u_stats`` with the rest of
the walk scheduler and selected the set in the counts and walkers across
the die. A second register, reset and toggled on retire exactly as
``walk_set``, now feeds the counts and walkers, and the placement stage
moves it to the centre of its sinks in the decision strip
(``move_to_readers`` in ``flow/scripts/top_strips.tcl``). The partitions'
outlines do not change: a lane floorplan written again after the change is
the same database byte for byte.

A fourth change was tried and not adopted. The top's sign-off report misses
its throughput and latency goals (525 cycles per CTU against 400, 363 cycles
against 340), and those misses are the reason for planning the lane's
streamed issue stage after freeze (*Color-hash lane*, section "Streamed
issue"). Its RTL meets the throughput goal on the bench (387 cycles per CTU)
but still misses latency (352), and it adds 38% to the lane's cell area
(34,095 cells at synthesis against 23,706). At ``NUM_BANKS`` = 2 it gives
498 cycles per CTU and 348 cycles with 26,847 cells, so four banks stay. In
the frozen lane outline it starts at 66.0% utilization and global routing
leaves 614 overflow; the 48% rule would make the lane 138.672 x 88.56 um and
the die about 81,600 um2. The outlines are held, so the base revision keeps
the grouped issue stage (the run record *Streamed issue in the frozen
outline*).

Floorplan
---------

Data flows west to east. The pixel beat enters on the west edge, crosses a
12 um input strip of top logic and enters ``u_stats``, which stands at full
height beside it. ``u_stats`` forwards each lane's quadrant from its east
edge. Lanes 0 and 1 form the north row and lanes 2 and 3 the south row, with
an 11.88 um channel between the rows and between the two lane columns, and
another beside ``u_stats``. The decision strip (walkers, tree macros, count
banks and output FIFO) runs along the east edge. Edge channels of 6.48 um run
along the north and south edges.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Size (um)
   * - Outline
     - twice as wide as tall
     - 373.7 x 186.8
   * - Input strip
     - west edge
     - 12.0 wide
   * - ``u_stats``
     - beside the input strip, full height
     - 70.0 x 173.9
   * - ``u_lane0``, ``u_lane1``
     - north row, unmirrored
     - 119.2 x 81.0 each
   * - ``u_lane2``, ``u_lane3``
     - south row, mirrored north to south
     - 119.2 x 81.0 each
   * - Channels between partitions
     - between the rows and between the columns
     - 11.88 wide (22 row pairs)
   * - Decision strip
     - east edge
     - 29.5 wide

Sizes
~~~~~

Each partition is a rectangle whose free area holds its synthesized cells at
48% utilization. A macro counts with its 1 um keep-out, which no cell can
use. With the netlists of commit eed04e0 (cell area without macros, before
the scan swap), this gives the core areas:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells / 0.48 (um2)
     - Macros with keep-out (um2)
     - Core (um2)
   * - ``sca_hash_lane``
     - 6,723
     - 8 x 10.36 x 30.0 = 2,486
     - 9,209
   * - ``sca_stats``
     - 11,117
     - 4 x 16.63 x 8.0 = 532
     - 11,649
   * - Top's own logic
     - 7,520
     - 2 x 16.63 x 8.0 = 266
     - 7,786

The die must be twice as wide as tall. Its height is ``u_stats`` plus the two
edge channels, and ``u_stats`` is as tall as both lane rows and the channel
between them. Its width is the input strip, ``u_stats``, two channels, two
lanes and the decision strip, which holds whatever of the top's own area does
not fit in the input strip. The lane height is the one free variable, and
``flow/scripts/plan.tcl`` finds it by bisection, so that the width comes to
twice the height. The partitions' cores get 0.864 um and 1.08 um margins for
the pins. Widths are rounded up to 0.432 um and heights to an even number of
0.27 um rows, so that a lane mirrored north to south keeps its rails on the
same nets. The starting utilization of each partition is then 47.6% to
47.8%, and the scan swap raises it by about 4 points (see the specification,
section "Area and utilization").

Until RTL freeze every level's floorplan followed the synthesized areas of
all three, so a change of RTL anywhere could move all outlines. Since the
lane's streamed issue stage (a change after freeze) the outlines are held in
``flow/scripts/plan.tcl`` (``frozen_plan``: lane 119.232 x 81.0 um,
``sca_stats`` 69.984 x 173.88 um, top 373.68 x 186.84 um), the sizes that
``chip_plan`` gave at freeze and that the sign-off limits hold as goals; a
level's floorplan no longer depends on any netlist's area, and its starting
utilization is whatever its netlist needs in that outline. The first complete placement,
on earlier RTL, had a lane of 115.3 x 79.4 um and an outline of
367.6 x 183.6 um.

Macros
~~~~~~

In each lane the eight ``fakeregfile_64x64`` stand in one row along the
lane's north edge, so that in the top's south row, where the lanes are
mirrored, they stand along the south edge. None is rotated. Macros 2b and
2b+1 hold bank b of set 0 and set 1. The set-0 macro is mirrored east to
west (MY), so that the pin edges of the two macros face each other across the
bank's loop logic. The gaps inside and between pairs are equal (6.8 um).

The four ``fakeram7_64x28`` of ``u_stats`` are stacked at its east edge
around the middle, unrotated, so that their pins face west into the feature
logic and the feature ports leave beside them towards the middle channel.
The two tree macros of the top stand the same way at the east edge of the
decision strip.

Every macro has a 1 um placement keep-out.

Channels
~~~~~~~~

Top-level wiring runs east to west only in channels, on M2, M4 and M6, since
the partitions own M1 to M6 and M7 runs north to south. Every channel is
planned at no more than 60% of its usable tracks. M2 gives 6 of its 7 tracks
in each 0.27 um row (one lies on the rail), M4 has a 0.048 um pitch and M6 a
0.064 um pitch, of which the M6 straps take 15%. An 11.88 um channel so has
264 + 247 + 157 = 668 usable east-west tracks, and a 6.48 um edge channel 364.

.. list-table::
   :header-rows: 1

   * - Channel
     - Wires along it
     - Usable tracks
     - Share
   * - Between the lane rows
     - quadrants 1 and 3 (240), channel control and configuration (41),
       counts of lanes 0 and 2 (36), feature ports and ``ft_done`` (75),
       ready and credit of the four lanes (8): 400
     - 668
     - 60%
   * - South edge
     - tree writes (35)
     - 364
     - 10%
   * - Beside ``u_stats`` and between the lane columns (north to south, on
       M3, M5 and M7)
     - quadrant 1 or 3 with its lane's counts: about 140 in each half
     - about 720
     - 20%

Quadrants 0 and 2 cross the channel beside ``u_stats`` straight, because
``u_stats`` places their pins level with the lanes' channel pins. The tree
writes take the south edge channel to keep the middle channel within 60%.

Left to itself, the placer did not keep the channels for wires: it spread
the counts, the walkers and the tree queue over the channel between the
lane rows (2,896 cells of ``u_counts`` between lanes 1 and 3 alone), and the
top's global route overflowed by 8,065 units, 6,655 of them over
``u_stats``, where 55 nets from the input strip ran straight across. The
placer's own fences do not serve with the partitions in the core: it took
every fence's free area as negative and diverged (GPL-0302, GPL-0305). So
``flow/scripts/top_strips.tcl`` steers the top:

* for global placement alone, hard blockages cover the channel between the
  lane rows, the one between the lane columns and both edge channels, so the
  cells go to the input strip, the channel beside ``u_stats`` and the
  decision strip; they are removed before repair, and repeaters, tree and
  hold buffers still stand in the channels;
* every net with pins on both sides of ``u_stats`` gets a ``BUFx12f`` in the
  edge channel at the far end of ``u_stats`` from its driver, and the far
  sinks move to it, before repair, before each legalization and before
  global routing, since repair and tree buffers also land on either side;
* global placement runs twice: the second run starts from the first one's
  spread cells (``-skip_initial_place``), with the blockages still in
  place. From its quadratic start alone the placer can stretch the output
  FIFO along the east edge beside the tree macros, with ``u_counts`` west of
  it, so that the FIFO's 1,024 storage outputs meet its read mux beside the
  decision pins, between the macros, through the counts (350 units of
  overflow there on the RTL of c8164d6). The second run keeps the FIFO in
  one block at the north end of the decision strip, the walkers beside
  their tree macros and ``u_counts`` south of them (the run record *Second
  global placement of the top*);
* after global placement, a module with 85% or more of its cells east of
  ``u_stats``'s centre has its western cells moved to the channel east of
  ``u_stats``, since every path through such a cell crosses ``u_stats``
  twice by an edge channel (the walk scheduler ``u_sets`` had 24 of its
  194 cells there, and its paths missed setup by up to 189.5 ps);
* the top's scan chains run column by column between the partitions' west
  and east edges, up one column and down the next, so they cross from one
  column to the next through an edge channel instead of at every band; the
  decision strip counts as two columns, so that the chain ends at the
  south edge beside ``scan_out``.

With these the top's global route ends with no overflow. Only the walkers
take the extra hold margin at global route, since a margin on the forward
registers and the tree queue as well filled the channel beside ``u_stats``
with hold buffers (the run record *Second global placement of the top*).
On the RTL of 5b95443 the repair there adds 93 hold buffers, the detailed
route ends with no violation after three optimization passes, and the ECO
stage and the clock alignment route their changes clean (the run record
*Top layout of the two-color RTL*).

Pin plan
--------

Pins are placed by port-name pattern (``flow/scripts/pins.tcl``), on M5 for
the north and south edges and on M4 and M6 for the top's east and west
edges. The partitions' side pins use M4 alone: M4 and M6 pins cannot both
stay on their tracks once the lane is mirrored north to south, and the
partitions' M6 straps reach the die edge as supply pins, where M6 signal
pins, placed before the grid, shorted to them in ``sca_stats``. The
``core_clk`` pin has the minimum width, 0.024 um, centred on a track. The
kit's width table allows only 0.024 um plus whole steps of 0.096 um on M4 and
M5 (a 0.048 um pin failed rule M5.W.3), and on a 0.072 um pin the top's
detailed router found no access point (DRT-0073 for ``u_lane0``, ``u_lane2``
and ``u_stats``; ``u_lane1`` and ``u_lane3`` shared their unique-instance
classes and were not named). A trial with only the abstract's pin narrowed
to 0.024 um gave every copy its access point.

The pixel buses, the top's ``pix_data`` and ``sca_stats``'s ``in_data``, are
spread evenly over their stretches of the west edge in bit order, each bit
on the nearest M4 track, so that bit i of both levels lies at nearly the
same height and the 480 nets through the top's 12 um input strip run
straight east. Left to ``place_pins``, both buses were packed near the
middle of the edge in orders of their own, drivers and pins lay 14 um apart
on average and up to 100 um, and the top's global route overflowed into
``sca_stats`` (20,437 overflow units, 14,267 congested cells over it).

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
   * - ``inhassoro_sca``
     - west
     - ``pix_data`` by quadrant (0 and 1 north of the middle, 2 and 3 south),
       ``pix_valid``, ``pix_ready``, the tag and ``core_rst_n`` at the middle
   * - ``inhassoro_sca``
     - east
     - ``enc_clk``, ``enc_rst_n``, ``dec_valid``, ``dec_ready``, ``dec_data``
   * - ``inhassoro_sca``
     - south
     - ``core_clk`` at the middle, ``scan_en``, ``scan_in``, ``scan_out``
   * - ``sca_hash_lane``
     - west, below the macro row
     - ``in_*`` and ``cfg_*``
   * - ``sca_hash_lane``
     - east, below the macro row
     - ``in_ready``, ``in_credit``, ``in_idle``, ``cnt_*``
   * - ``sca_hash_lane``
     - south (inner edge)
     - ``core_clk`` at the middle, ``rst_n`` and scan beside it
   * - ``sca_stats``
     - west
     - ``in_data`` by quadrant, ``in_*`` control and ``cfg_*`` at the middle
   * - ``sca_stats``
     - east
     - ``fwd_data`` quadrant 0 level with lane 0's channel pins and quadrant 2
       level with lane 2's, quadrants 1 and 3 above and below them, and the
       ``fwd_*`` control, ``fwd_cfg_*`` and ``ft*`` facing the middle channel
   * - ``sca_stats``
     - south
     - ``core_clk`` at the middle, ``rst_n`` and scan beside it

The lane's inner edge faces the middle channel in every copy, so the clock
pin of each lane faces the trunk there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails along the rows
     - rails along the rows in the top's own regions
   * - M5
     - 0.12 um straps, 2.7 um pitch, over the macros' M4 bars
     - 0.12 um straps, 5.4 um pitch, in the top's own regions
   * - M6
     - 0.288 um straps, 5.4 um pitch, which are the supply pins
     - 0.288 um straps, 5.4 um pitch, in the top's own regions
   * - M7
     - not used
     - 0.544 um straps, 10.8 um pitch, 0.6 um offset, joined to the partitions' M6 pins
   * - M8, M9
     - not used
     - 2.0 um mesh, 1.0 um apart, 6.0 um pitch

The 5.4 um pitch is 20 rows. Cuts between M6 and M7 use a pitch of 0.078 um
and those between M8 and M9 0.114 um, because pdngen's default arrays break
the kit's via spacing there. The static drop budget is 2.0% at the top and
1.0% in each partition. With M5 at 5.4 um in the partitions, the lane read
1.80% on VDD at its register files, whose 8.36 um wide M4 bars met only one
or two straps of each rail; at 2.7 um it read 0.81% (runs record *Second
routing pass*).

The top is fed at bumps on its M9 straps, each rail's bumps at least 50 um
apart. The bumps stand in columns 48 um apart, on every eighth pair of M9
straps. Along a column they alternate between VDD and VSS every 25 um, and
the rows of neighbouring columns are offset by half a row, so that bumps of
one rail stand 50 um apart along a column and 54 um diagonally. Each bump
feeds every strap of its rail under its 16 um pad (three straps) at five
points along each strap. ``make power-sources`` writes the ``[power]`` table
of the top's configuration. The first VDD column stands at the fourth VDD
strap from the west edge and the first VSS column at the fifth VSS strap,
which leaves the last columns within about 4 um of the walkers' tree macros
at the east edge; with both at the first strap the top read 2.18% and 2.30%
at those macros, and 1.99% and 1.91% with these offsets (runs record *Sixth
routing pass*, which lists the offsets tried). The tops of 5b95443 read 2.01% on VDD at walker 1's macro,
which misses the budget: each tree macro draws 2.82 mW in sign-off's power
run, whose activity comes from the bench (the run record *Top layout of the
two-color RTL*).

The top's first sign-off run, with a 1.6 um M8 and M9 mesh at 21.6 um, read
9.5% on VDD and 8.0% on VSS against 2.0%: the die draws about 330 mW on
0.07 mm2 in the workload, most of it in the four lanes. With 2.0 um straps
at 11.25 um (the widest that pdngen allows) it read 2.66% and 3.41% (runs
record *Third routing pass*). An estimate of that grid with the router's own
static analysis, with the bumps as M9 pins and sign-off's layer
resistances, read 2.66% and 2.82%. Setting one layer's resistance near zero
at a time showed where the drop accrues: about one point in M8, half a
point each in M9 and M7, and 1.4 points along the lanes' M6 supply pins,
since the analysis draws a partition's current at the middle and the ends
of each pin. M8 and M9 carry no signals, so their straps now stand 1.0 um
apart, the least that the kit allows beside straps of 1.0 um or more, and
each bump feeds three straps. The M7 straps moved by 1.4 um, so that a
strap of each rail stands within about 1 um of every lane's middle, without
changing the M7 tracks left for routing. The same estimate reads 1.44% on
VDD and 1.43% on VSS for this grid (1.78% and 1.61% without the M7 move);
the sign-off figure is in the runs record *Fourth routing pass*.

The rows are cut at every macro and partition, with the 1 um halo of the
placement keep-out, before pdngen runs, since it draws the M1 and M2 rails
along every row: rails left under a macro's edge shorted to its
obstructions.

Partition budgets
-----------------

Every partition port is registered on both sides of the boundary, so a path
between partitions, or between a partition and the top, runs from a register
in one level through the port and a top channel to a register in the other.
The 1,000 ps cycle less 30 ps of setup uncertainty is shared as follows:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget (ps)
   * - Sending register to the output port, inside the partition
     - 350
   * - Top channel with its repeaters
     - 270
   * - Input port to the receiving register with its setup, inside the partition
     - 350

270 ps covers the longest channel run, from the east edge of ``u_stats`` to
lane 1's channel pins (about 170 um), with repeaters. Seen from a partition,
everything outside is the other two parts and the uncertainty, so every input
has an input delay of 650 ps and every output an output delay of 650 ps, both
from the mean clock arrival at the partition's registers. In shift mode every
port has 3,000 ps. Minimum delays are 0, so hold at the ports is checked
against registers at the boundary.

Constraints
-----------

The constraints are in ``constraints/``, in ps and fF, one file for each level
and mode. ``sca_common.sdc`` holds the uncertainty, drivers, loads and derates,
``sca_partition.sdc`` the clock and port budgets of both partitions, and
``inhassoro_sca.sdc`` those of the top. Each mode file sets its numbers and
sources the shared file beside it.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 1,000 ps
     - 10,000 ps
   * - ``enc_clk`` (top only)
     - 1,250 ps
     - 10,000 ps

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.
Cells and nets are derated by 5% early and late, and the typical-only macros
(``fakeregfile_64x64``, ``fakeram7_64x28``) by 10%. The top's port budgets are
the specification's and count from the mean clock arrival at the port
registers (``at_mean_arrival``).

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` (0 in ``func``, 1 in ``shift``)
     - every level
     - Scan enable is a static mode pin.
   * - ``set_case_analysis 1`` on ``core_rst_n`` and ``enc_rst_n`` in
       ``shift``
     - top
     - The test protocol keeps both resets released through every shift
       cycle (integration notes, *Scan chains*), so their paths are timed in
       ``func`` only. The shift SDC sets ``sdc_reset_held`` for it.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``core_rst_n`` and
       ``enc_rst_n``, with ``set_false_path -hold``
     - top
     - The resets are asserted asynchronously and enter through two-flop
       synchronizers, so only the wire to the first stage is bounded.
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``core_clk`` and
       ``enc_clk`` both ways, with ``set_false_path -hold``
     - top
     - The clocks are asynchronous. Gray pointers and reset handshakes cross
       through two-flop synchronizers, and one core period keeps the Gray
       code intact.

The flow reads the ``func`` constraints with ``scan_en`` left free, so that
placement repairs slew and hold on the shift paths too, and drops only the
setup check from ``scan_en`` in its own session, since that signal settles
over a 10 ns cycle in shift. The timing-view session skips the driving cell,
because ``write_timing_model`` would fold it into every arc of a view, and
leaves ``scan_en`` free, so that a view keeps its scan arcs for both modes.

Note that with ``scan_en`` held at 1, OpenSTA passes no clock edge through an
``ICGx1`` whose SE is 1, so a session of your own in shift mode reports the
registers behind clock gates as unconstrained (7,086 endpoints in
``sca_stats``). Sign-off times them, and so do flat timing and the hand-off
reports, which hold the SE pin of every clock gate at 0 in shift: a gate
passes the clock whatever its enable, and the flops keep ``scan_en`` at 1.

Flow
----

``flow/flow.mk`` runs every level. Tool runs use 6 threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``synth-LEVEL``
     - ORFS synthesis into ``build/LEVEL/1_synth.v``
   * - ``place-LEVEL``
     - every stage through detailed placement, ``build/LEVEL/11_place.odb``
   * - ``gpl-sca_hash_lane``
     - the lane through global placement (the CI target)
   * - ``report-LEVEL``
     - ``build/LEVEL/reports/place.txt`` and a picture of the placed level
   * - ``check-floorplan-LEVEL``
     - the floorplan check below, on the placed database
   * - ``abstracts``
     - the partitions' LEF and their timing views at SS, FF and TT, each
       corner in a session of its own

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Floorplan: outline from the chip plan, rows, tracks
     - ``floorplan.tcl``, ``plan.tcl``
     - ``2_floorplan.odb``
   * - Macro placement and keep-outs
     - ``macros.tcl``
     - ``3_macros.odb``
   * - Pin placement
     - ``pins.tcl``
     - ``4_pins.odb``
   * - Power grid
     - ``pdn.tcl``, ``pdn_top.tcl``
     - ``5_pdn.odb``
   * - Tap cells every 25 um
     - ``taps.tcl``
     - ``6_taps.odb``
   * - Scan flops: each ``DFFHQN`` becomes the ``SDFH`` of the same drive
       and flavour, SE on ``scan_en``; synchronizer stages stay plain
     - ``scan.tcl``
     - ``7_scan.odb``
   * - Global placement, timing driven
     - ``global_place.tcl``
     - ``8_gpl.odb``
   * - Scan stitching by location: one chain per partition, one per clock
       domain at the top (``scan_in[5]`` and ``scan_in[6]``)
     - ``stitch.tcl``
     - ``9_stitch.odb``
   * - ``repair_design`` and ``repair_timing`` at the slow corner
     - ``repair.tcl``
     - ``10_repair.odb``
   * - Detailed placement
     - ``detail_place.tcl``
     - ``11_place.odb``

A stage is redone when the content of its inputs changes, whatever their
dates: each stage keeps a SHA-256 sum of its scripts, the constraints and the
database before it, and the sum file is rewritten only when it differs. So
after an edit to ``pins.tcl`` the flow restarts at pin placement, and a new
synthesis that gives the same netlist redoes nothing after it. The stages
write the same database for the same inputs, so a stage that is redone
without change stops the chain there. Note that the synthesis sum covers
every RTL file, so a change to any of them synthesizes the level again, and
that every floorplan follows all three synthesized areas.

Chains invert, because ``SDFH`` has only QN. The chains of the top are listed
in ``build/LEVEL/scan_chains.txt``. The top stitches the partitions' chains
to ``scan_in[0]`` to ``scan_in[4]`` in its RTL.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed database through
``openroad -python`` and holds it to this plan and to the level's limits:
starting utilization 48% within 2 points (partitions), the 2:1 outline and
channels of at most 12 um (top), placed utilization at most 75%, a fixed and
unrotated macro with a 1 um keep-out and no cell on it, the lane's macro row
along the north edge in MY and R0 pairs, the statistics and tree macros along
the east edge, every pin on its planned edge, ``core_clk`` at the middle of
the south edge, no signal pin above the routing limit, the grid's layers and
M6 supply pins of a partition, and scan (every scan flop with ``scan_en`` on
SE, one chain per partition or per top clock domain, every scan flop on a
chain, each chain starting at a ``scan_in`` port).

.. code-block:: sh

   make -f flow/flow.mk check-floorplan-sca_hash_lane

To see it fail, write a broken copy of a placed database (a macro turned
R90, the keep-outs removed and ``core_clk`` moved to the east edge) and check
that:

.. code-block:: sh

   python3 scripts/check_floorplan.py --level sca_hash_lane \
       --build build/sca_hash_lane --make-bad build/sca_hash_lane/bad.odb
   python3 scripts/check_floorplan.py --level sca_hash_lane \
       --build build/sca_hash_lane --odb build/sca_hash_lane/bad.odb

The second command must end with ``FLOORPLAN CHECK FAIL``.

Placed results
--------------

Timing is at SS with the placement estimate of the wires, ideal clocks, scan
flops and clock gates in place, the derates and 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells
     - Flops
     - Free-core utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - ``sca_hash_lane``
     - 119.2 x 81.0
     - 23,020
     - 4,123
     - 53.2%
     - 24.9%
     - +1.0
     - 0
   * - ``sca_stats``
     - 69.6 x 173.9
     - 40,149
     - 6,307
     - 52.9%
     - 23.6%
     - +81.4
     - 0
   * - ``inhassoro_sca``
     - 373.7 x 186.8
     - 26,203
     - 7,086
     - 28.5%
     - 17.6%
     - +49.0
     - 0
   * - ``sca_hash_lane``, earlier RTL
     - 115.3 x 79.4
     - 23,370
     - 3,539
     - not measured
     - 32.3%
     - -175
     - -26,053

The first three rows come from one run of ``flow/flow.mk`` at commit c431d9a
(record *Placement* in ``runs/``). Cells exclude taps, and utilization is that of the core outside the
macros and their keep-outs, taps included. The top is timed against the
partitions' slow views, so its figure leaves out paths inside the partitions
and is an estimate. All macro timing rests on the typical-only macro views
and is an estimate too. The top's own logic is spread thin, because the 2:1
outline and the 12 um channels fix its area rather than its cells do.

The earlier lane RTL missed the goal of -50 ps in its logic. Every failing
path started at a ``fakeregfile_64x64`` read (240 ps with its derate), and
``repair_timing`` had already moved them to SLVT and sized them up:

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Worst slack (ps)
     - Cause
   * - macro read to ``u_scan/dominant``
     - 10
     - -175
     - about 30 levels of logic (the largest pixel count over the four
       banks and the parked colors) in one cycle after the read
   * - macro read to ``u_issue/issue_*`` and ``u_update/g_parked[*].buffer_*``
     - about 600
     - -66
     - about 22 levels: key compare, forwarding and the decision to park,
       in the cycle of the read

Both needed a register stage after the macro read. The later lane RTL, with
720 more flops, meets timing at placement with 0.8 ps to spare. A synthesis
with ABC's other script (``ABC_AREA`` = 1) was tried on the lane's first
placement and gave -250 ps and -184 ns against -258 ps and -67 ns, with 35.7%
SLVT, so the flow keeps the default.

Run times on 6 threads, with other jobs on the machine: synthesis takes 2 to
3 minutes for the lane, 2.5 to 3.5 for the statistics partition and 1 to 1.5
for the top. The lane places in about 9 minutes (global placement 3, repair
5), the statistics partition in about 8 (global placement 6) and the top in
about 5 (global placement 3). The other stages take 10 to 20 seconds each.

What this stage leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock tree, routing, hold repair, the static drop and the views of the
partitions after routing come later. Flat timing across the levels has not
been run. The channel wire counts above are planned from the port lists,
and the floorplan check does not count them in the database.

Clock tree and routing
----------------------

The partitions continue from ``11_place.odb`` through four more stages, and
the top follows them once the partitions' routed views exist. Each stage
reads the slow (SS) and fast (FF) views as two corners in one session, with
the typical-only macro view in both under the macro derate, and
``flow/scripts/clock_report.tcl`` holds the corner loading and the clock
report that they share.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
     - Target
   * - Clock tree, setup and hold repair at SS and FF, legalization
     - ``cts.tcl``
     - ``12_cts.odb``
     - ``cts-LEVEL``
   * - Global route, repair on the routed wires
     - ``global_route.tcl``
     - ``13_groute.odb``
     - ``groute-LEVEL``
   * - Detailed route, extraction, timing at both corners
     - ``detail_route.tcl``
     - ``14_route.odb``, ``14_route.spef``
     - ``route-LEVEL``
   * - Threshold-voltage ECO on the routed database; at the top also slew
       and hold repair with the changed nets routed again
     - ``eco.tcl``
     - ``14_eco.odb`` (and ``14_eco.spef`` at the top)
     - ``eco-LEVEL``
   * - At the top only: clock alignment across the levels, with the ECO
       stage's repairs and route run twice more
     - ``clock_align.tcl``
     - ``aligned/14_eco.odb``, ``aligned/14_eco.spef``
     - ``align-inhassoro_sca``
   * - Fill, final database, DEF and netlist (the top's from its aligned
       database)
     - ``finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``
     - ``finish-LEVEL``
   * - GDS stream with KLayout
     - ``stream.sh``
     - ``final.gds``
     - ``gds-LEVEL``
   * - Partition abstract and timing views, one corner a session
     - ``views.tcl``
     - ``build/views``
     - ``views``

Each stage prints its figures in lines that begin with ``clock:``,
``timing``, ``groute:``, ``route:``, ``eco:``, ``top:`` or ``finish:``, and the clock report of
each stage is written to ``build/LEVEL/reports``. ``make signoff-LEVEL``
runs the whole sign-off of a level and records its figures in
``runs/signoff.csv``. Run the partitions before the top, whose levels check
reads their runs.

Clock tree
~~~~~~~~~~

The tree is built from ``BUFx12_ASAP7_75t_SL`` alone, with sink clustering
and level balancing. SLVT buffers are about 15% faster than LVT ones and
brought ``sca_stats`` from 387 ps to 331 ps. Clock wires are estimated with
the M5 values (``set_wire_rc -clock -layer M5``), since the platform's
estimate of 51 ohm/um would overbuild a tree routed on M4 and up. No
non-default rule is applied, because ``repair_timing`` after a tree with the
root rule can stop with ODB-0445.

Right after the tree is built, any register clock pin that the tree builder
left on a trunk net, beside tree buffers, moves to a new leaf buffer of its
own. The global router keeps a clock net on the clock layers (M4 and up)
only while no register clock pin hangs on it: one flop of walker 0 left on a
trunk net with 14 leaf buffers put that net on M2 and M3 (90 um of M3),
with 517 ps of slew at the leaf buffers at global route and 342 ps at the
flop in sign-off, and its leaf buffers' flops about 100 ps late.

Before the tree is built, each clock gate that drives more than 24 flops is
split into clones beside its flops, all in ``ICGx4_ASAP7_75t_R``. A gate with
a hundred flops otherwise gets a subtree of its own and is clocked well ahead
of them, which its enable path loses. The macros' and the top's partitions'
clock pins are taken off the clock net and fed after the tree is built, each
through a ``BUFx12`` of its own from the tree buffer whose arrival, with an
allowance for the new buffer and its wire, comes nearest a target:

* a macro is wanted at the mean arrival of the clock gates, because the
  register file reads feed the gate enables and the writes into the macros
  have slack to spare. Its buffer stands beside its clock pins, outside the
  keep-out: the register files' clock pins lie near their upper corner, and
  a buffer below the macro drove 70 fF with 269 ps of slew;
* a partition's pin is wanted at the top's mean flop arrival less the
  partition's own mean insertion, which ``views.tcl`` writes beside its view.

The constraints are read only once the tree is built, with
``clock_tree_built`` set, so that every port budget counts from the mean
register arrival at each corner (see *Partition budgets*). Hold is repaired
with a margin of 6 ps at both corners in the tree stage and 12 ps at global
route (5 ps at the top, where setup repair is also capped at 600 iterations
to bound the stage's time), because flat timing across the levels reads hold inside a block a few
ps worse than the block alone, and a 6 ps margin left the lane 3.1 ps short
at FF after detailed routing. Hold repair may use the delay cells
``HB1xp67`` to ``HB4xp67``, which the platform's ``*xp*`` pattern otherwise
bars: with buffers alone it strung five ``BUFx2`` on each of the lane's
inputs, which the crowd at its west edge scattered up to 20 um apart, and
took 386 ps from ``in_data`` to its register in sign-off (-98.9 ps).

Each feed is then checked against its pins' arrival and moved to another
tree buffer, for up to three rounds in a partition and eight at the top,
until it lies within 10 ps of its target or no better source is left. At
the top, each feed that ends worse than its best round goes back to the
source of that round, since moving one feed changes the load on the
sources of the others.

At the top, more steps surround the tree. Each clock gate whose flops come
more than 15 ps ahead of the mean free flop gets a ``BUFx12`` in front of its
clock pin for every 20 ps, in two rounds, because the tree builder balanced
the top's gated branches against its free ones only to about 140 ps. Each of
the top's feeds is a pair of buffers, a head beside its source tree buffer
and the feed itself at its pins, so that the long net between them has
only a buffer on it and keeps to the clock layers. The global router takes
a clock net with a partition or macro pin on it for a leaf net and routes
it on the signal layers: a lane's feed of 230 um ran on M2 and M3 and came
180 ps after the tree stage's estimate. The top's choice of source also
pays 0.3 ps for each um between source and pins, because its long feeds ran
round the partitions (a macro's feed of 222 um took 507 um of route).
A chain of buffers between the clock port and the top's tree is added when
the latest partition's own insertion, plus about 60 ps to reach its pin,
exceeds the top's mean flop arrival. The top's hold repair may add buffers
up to half its instance count. The steps of the top alone are in
``flow/scripts/top_strips.tcl``, which the partitions' stages never read
(the shared scripts call them through ``top_step``):

* before the tree, a root buffer at the ``core_clk`` pin on the south edge
  takes every sink of the port. The tree builder put its first buffer at
  the centre of its sinks, 145 um from the pin, so that the port's own
  driver ran that wire (238 ps to the first buffer's output at global
  route);
* before the tree, the input strip's flops and gates move to a root buffer
  of their own at the strip's south-west corner, so that the tree reaches
  them through the south edge channel instead of over ``u_stats``. The
  decision strip's sinks get a root of their own at the strip's south end
  in the same way: fed from tree buffers in the channel between the lane
  rows, whose mouth into the strip is full, their trunk nets went round by
  the lane column channel and the south edge channel in global route (a
  trunk net of 148 um half-perimeter took 511 um of route and 437 ps, and
  hold read -304 ps at FF). Both strip roots hang on the port's net beside
  the pin root, so that they are fed along the south edge channel; hung on
  the main tree, they were fed by a branch from the die's centre back to
  the south edge, which ran round ``u_lane2`` and came 113 ps after its
  estimate. The tree builder balances the roots' subtrees with delay
  buffers beside each other, whose delay the estimate follows closely
  (the top's mean flop arrival is about 430 ps at SS in the tree stage);
* before repair, every port gets a buffer (``buffer_ports``): the first
  sign-off run found 13 ports that met logic directly, such as the reset
  pins and the scan inputs that go on to the partitions;
* after the repairs at global route, nothing of its own. Three such steps
  were tried and dropped. On the second routed top's database the
  incremental global route put the changed long nets on M2 and M3: a
  ``BUFx12f`` beside the driver of every net with a pin over 240 ps raised
  the worst pin from 472 ps to 942 ps, and swapping those drivers to
  ``BUFx12f`` or ``INVx13`` raised it to 1,280 ps. A second hold repair with a
  25 ps margin had not finished one pass over 4,147 endpoints after
  10 minutes;
* after the tree, ``u_stats``'s pin is brought to its target: a late pin
  gets a chain of buffers about 35 um apart along the south edge channel
  from the clock port, and an early one delay buffers in front of its feed,
  until it lies within 15 ps of the target. The tree stage's estimate of
  0.12 ps/um for a feed's wire is far too low for a long wire, and the pin
  once came 182 ps late;
* after the tree, before ``u_stats``'s pin is set, a tree net whose
  estimated slew at a load exceeds 200 ps hands its loads more than 30 um
  from its driver to a relay buffer at their centre. Two nets of the port
  registers' tree ran from their buffer at x = 208 um to leaf buffers at the
  west edge 120 um away: the tree stage estimated 263 to 307 ps of slew
  there, sign-off read up to 348 ps (19 pins over the 320 ps limit), and
  their 238 flops were clocked 55 to 65 ps after most others;
* then a leaf net whose registers span more than 40 um (width plus height)
  is halved by location onto a second buffer from the same source, each
  buffer at its half's centre: five flops of an output FIFO word reached
  69.0 ps of clock slew at TT (limit 60 ps) behind a leaf buffer that drove
  five flops 23 um to its south and two 24 um to its north;
* last, each leaf buffer whose earliest flop comes more than 50 ps ahead of
  the median of the top's flops gets up to three buffers in front of its
  input (about 15 ps each): the tree stage had put 217 flops of the port
  registers' tree 80 to 100 ps ahead of the median, and routed they set the
  low end of the skew.

The specification allows 350 ps of insertion delay and 80 ps of skew inside
a partition. The stages measure insertion from the clock port to the clock
pin of every flop and every macro, as the latest rising arrival, with the
constraints' driving cell on the port. ``flat-timing`` measures it across the
levels (see *Measurement scripts*).

Routing
~~~~~~~

Signals route on M2 to M6 in a partition and M2 to M7 at the top, and the
clock on M4 and up. M2 shares its rows with the supply rails and carries most
of the pin access of the cells, and the macro pins lie on M4 along the macro
edges, so the low layers keep more spare tracks for the detailed router than
the platform's flat 0.25:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7 (top)
   * - Adjustment
     - 0.50
     - 0.35
     - 0.25
     - 0.20
     - 0.20
     - 0.20

Global route fails on overflow in a partition, with the congestion report
in ``build/LEVEL/reports/congestion.rpt``; the top goes on with what 30
iterations leave, so that it reaches sign-off with its markers. It then repairs design rules with
20% slew and 10% capacitance margin, setup, hold, and design rules once
more with 40% and 20%, since the hold buffers left weak drivers on long nets
and the detailed route lengthens them (the routed lane had 13 pins over the
slew limit after a second repair with 20%), all on the routed wires, and
legalizes and routes the changed nets again. At the top, the walkers' clock
pins take 15 ps more hold uncertainty for this repair, since detailed
routing takes their hold furthest; ``u_forward`` and the tree queue, in the
channel beside ``u_stats``, repair their hold on the routed wires in the
ECO stage instead, because with that margin their buffers filled the
channel (the run record *Second global placement of the top*).
At the top, the nets of the detailed route's markers lose their wires and
are routed again for up to 10 iterations (``after_droute``): the second
routed top ended with one M6 short between ``cnt_value[30]`` and a lane's
VDD pin.
The detailed route saves its database before extraction, which would drop
the router's patches, and keeps a database with violations, so that sign-off
reports each marker.

The finish stage fills every row with plain fillers only, since decap
cells placed after routing can break spacing to the routed wires. Detailed
routing stops after 30 iterations, so that a level that does not converge
still reaches its GDS and sign-off with its markers reported.

In a partition, a repair stage on the routed database that resized and
buffered was tried twice and dropped: ``repair_timing`` with the extracted parasitics crashed
in the global router (see *Partition clock trees and routing* in ``runs/``),
and a later version that freed and routed the changed nets ended its
detailed route at 908,680 violations on the lane. The ECO stage instead
swaps cells to their SL twins, which share the layout of the L and R
flavours, so no wire changes: each round takes every cell on the paths that
end within 15 ps of setup, since this session's extraction reads about 9 ps
more slack than sign-off's, and a round that brings hold below 5 ps is
undone for its delay cells and then whole. It reads the detailed route's
parasitics rather than extracting again, because extraction drops the
router's patch wires from the database that it saves (a first version left
3,357 corner-spacing markers in the lane's sign-off run).

The top's ECO stage goes on after the swaps with repairs that change wires
(``route_eco`` in ``top_strips.tcl``), since after its detailed route the
top had hold misses on scan paths and 37 pins over the slew limit that only
rerouting could mend. On the detailed route's parasitics, each driver of a
non-clock pin over 290 ps takes the next cell of its kind with at least
twice its drive, and a driver with none stronger gets a ``BUFx12f`` halfway
to its farthest load; ``repair_design`` alone judged its own wire estimate
and resized 3 of 12 such drivers. Hold is then repaired with a 5 ps margin,
with the partitions' early delays derated as at global route, and an
endpoint left below zero gets a delay cell at its pin. The new and resized
cells are legalized with every other cell locked; where the locked cells
leave a new cell no room (DPL-0036), every cell is freed and legalized
again. Every net whose pins changed or moved loses its wires, and incremental global and detailed
routes wire those nets again (up to 20 iterations, then ``after_droute``).
Before the slew repair, the clock pins that routing made early get buffers
in front of them on the detailed route's timing: a partition pin wanted at
the top flops' mean less the partition's own mean insertion (as in the tree
stage) while it is more than 7 ps early and a buffer would not take it
more than 7 ps past that target, and a leaf while its earliest flop is more
than 40 ps ahead of the median (and would not pass the median by 20 ps), at
most two ``BUFx12`` each, counted at 14 ps a buffer at SS. The nets that
lose their extracted wires by these edits make their clock pins read early
in this session, so each clock pin that reads earlier at FF than it will be
takes the difference as hold uncertainty for the hold repair.
After saving, the stage extracts its own database once to report its
timing (``14_eco.spef``).

Clock alignment across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage can only delay a clock pin, and the top's routed arrivals
differ from the tree stage's estimates by up to 100 ps in both directions.
The top therefore has one more stage on its routed database,
``flow/scripts/clock_align.tcl`` (``make align-inhassoro_sca``), which runs
the ECO stage's ``route_eco`` twice more on ``14_eco.odb`` and its
extraction, with an alignment of its own in place of the ECO stage's. It
writes ``build/inhassoro_sca/aligned/14_eco.odb``, and the top's finish
stage fills that database and copies the final files to the top's folder.
The window is the median of the top's own flops less 30 ps to the median
plus 62 ps at SS, and every decision of a pass is taken on the extraction
before its first edit. No edit takes more setup from the paths into a pin
that it makes earlier, or out of one that it makes later, than they have
beyond 25 ps at SS on that extraction, which read +10.5 ps for the design
where sign-off found a 900 ps reset path 8.0 ps short after a first version
had hung its capturing leaf 78 ps earlier:

* a partition pin more than 10 ps after its target (the top flops' mean
  less the partition's own mean insertion, as in the tree stage) first
  loses the flow's own delay buffers before its feed, at about 20 ps each,
  as many as bring it nearer its target and as setup into it allows
  (``u_stats``'s pin came 15.2 ps late behind a buffer that the ECO stage
  had put there, and ECO 2 clocks ``sca_stats``'s flops about 18 ps later,
  in the tree that the ECO top keeps);
* a partition pin still more than 15 ps after its target takes the
  feed of an on-time partition where that comes at least 10 ps nearer the
  target: its feed buffer moves onto that partition's feed net when the two
  feed buffers stand within 20 um (the lanes' pins face each other across
  the channel between the lane rows), else a new head buffer beside the
  on-time partition's head takes the feed from that head's source;
* a subtree behind the flow's own delay buffers (``clkleaf_delay``,
  ``clkgate_delay``, ``clkeco_delay``, one load each) whose latest flop
  comes after the window loses as many of them, nearest its flops first,
  as it is late at about 20 ps each, while its earliest flop stays inside
  the window;
* a leaf buffer whose flops still come after the window hangs on the
  ungated trunk net within 50 um (100 um where none nearer serves) whose
  arrival, plus 0.12 ps/um and the leaf's own delay, puts its flops nearest
  the median plus 15 ps without leaving the window;
* early partition pins and leaves get delay buffers as in the ECO stage,
  against the window's lower edge;
* a clock buffer that the edits leave without loads goes, with each buffer
  above it that then drives nothing (the tree's dummy loads, ``clkload``,
  stay): a relay whose eight loads had all been hung elsewhere kept its
  170 um input wire and read 332.3 ps of slew at sign-off, over the limit;
* a partition input pin over 60 ps of slew at SS gets a stronger buffer or
  inverter as its driver, in up to three rounds: flat timing found the
  138 ps slew of a ``BUFx3`` over 40.9 fF at ``u_lane2/scan_in`` taking the
  lane's hold delay cell to 306 ps, which the lane's timing view does not
  show.

The first pass's hold repair reads the clock pins of the changed nets
without their wires and takes the arrival that they lose as hold
uncertainty, as the ECO stage does; on its own it left -6.8 ps of hold at
FF after its route. The second pass therefore extracts the first pass's
route, delays the leaves that come more than 22 ps before the median,
takes out the top's delay cells before a partition's scan input where hold
at FF through them keeps 20 ps without them (each lane holds its scan input
with a delay cell of its own, which its timing view does not show: flat
timing read it at 260 to 306 ps at SS, and with lane 2's clock brought
forward the top's own cell in front of it took ``scan_in[2]`` 58.4 ps past
setup in functional mode), and repairs setup (threshold swaps and sizing to
the same 25 ps margin), slew and hold on the extracted wires before routing
again. The
figures of the first aligned top are in the run record *Clock alignment
across the levels*.

Functional ECO
~~~~~~~~~~~~~~

The ECO revision carries both ECOs. Each partition that an ECO changes is
built as ``LEVEL_eco`` on the partition's routed database, so that its
outline, pins, macros, grid, clock tree and unchanged cells stay where the
base put them. You build them with ``make gds-sca_hash_lane_eco`` (ECO 1)
and ``make gds-sca_stats_eco`` (ECO 2) after the base's ``make
gds-LEVEL``. Each stage synthesizes the ECO revision's sources, which
``make eco-source`` writes to ``build/eco/src`` (ECO 2's patches, then ECO
1's), with the partition's own synthesis settings, and
``flow/scripts/eco_diff.py`` compares that netlist with the base's
``final.v``. Both are flattened in Yosys, and every net of both is
simulated over 4,096 patterns in which each register output, port and macro
output takes the same value in both netlists. Half of the patterns are
uniform. In the other half, every bit of one bus is mostly 0 or mostly 1
within a segment of 64 patterns, because a changed compare of two buses
(ECO 1's masked color compare) differs from the old one only where the buses
nearly agree. With uniform patterns alone, ECO 1's first patch found 24 of
its 110 changed sinks, and equiv failed on 105 registers.

Copying whole cones suits a change of logic, not a change of the data that
many cones read. ECO 1 masks two bits of each color component ahead of every
compare, so its 110 changed sinks (the merge decisions and the key words)
gave a patch of 523 copied cells and 207 inverters, whose incremental global
route did not finish in 30 minutes inside the lane's outline. An ECO folder
can therefore hold ``rectify.txt``, which names register outputs that a new
register masks (``LEVEL REGISTER MASK_REGISTER``). ``eco_diff.py`` puts an
OR2 on each listed flop's QN with the mask register's Q, moves every
functional load to it, keeps the loads that reach only scan inputs on the
flop, so that the chain shifts unmasked, and then compares the sinks. For
ECO 1 the 24 masked bits (``eco/eco1/rectify.txt``) leave no changed sink,
and the patch is the 24 OR2 cells, one inverter, the two tolerance flops and
the 12 cells of their enables. A wrong rule leaves changed sinks, whose
cones are then copied as before (masking bit 2 in place of bit 1 left 81),
and equiv proves the result either way.

A register or macro input whose value differs is a changed sink, and a
register that exists in one netlist only is added or dropped. Each changed
sink gets its new fan-in cone, copied from the patched netlist until the
copy reaches a net of the base with the same value, or with the complement,
which costs one inverter. A net that is 1 or 0 on fewer than 1 in 64
patterns is never matched, because such nets agree by chance. The patterns
only choose the patch, and the sign-off equiv check proves the result
against the patched netlist.

``flow/scripts/eco_functional.tcl`` then edits the base's ``14_eco.odb``. The
new registers become scan flops, the changed sinks move to their new cones,
dropped registers are removed with the chain closed around them, and logic
that drives nothing is removed. Each new cell is placed at the centre of the
cells that it connects to and legalized with every base cell locked, and each
input taken from the base then moves to the nearest driver of an equal net.
A new flop joins the nearest clock leaf of the base registers that share its
clock in the patched netlist, and the chain after its nearest scan flop.
New cells keep one site clear on each side, so that they never take the
access points of a base cell's pins. Slew, load and setup are then repaired
on the placement estimate with a setup margin of 25 ps, twice, with a
legalization after each round, and touched endpoints below 5 ps of hold get
a delay cell. The nets whose pins changed or moved lose their wires and are
routed again by incremental global and detailed routes. The incremental
global route must start before the edits, since it routes again only the
nets whose pins it has seen move, and ``repair_timing`` runs with
``-skip_buffer_removal``, since a merge of two routed nets stops it with
GRT-0703. If the detailed route stops with DRT-1231, the stage takes the
named pins from the router's log, frees their nets and routes again, at most
three times. Before the detailed route, the nets of every base cell within
0.6 um across or one row up or down of a changed cell lose their wires too,
since the router finds access points only for pins that it must route, and
a base pin beside a new cell then had none when a later iteration ripped up
its net. Fill and the GDS come from the partition's own ``finish.tcl``
and ``stream.sh``.

For ``sca_hash_lane_eco`` (``ECO_REROUTE_TARGETS`` in
``flow/eco_flow.mk``) ``flow/scripts/eco_reroute.tcl`` then frees the wires
of every signal net but the clocks and routes them again in detail on the
stage's guides, with four threads, into ``rerouted/``, which the finish
stage takes. On the lane of 05b57bf the stage's incremental route stopped
at 104 spacing, short and end-of-line violations on M2 and M3 beside the
patch in ``u_merge``, because the wires that it kept left no room there.
Cells, clock nets and guides stay as the stage left them.

The stage repairs on the placement estimate, which does not know the
detours of the routed patch. For ``sca_stats_eco`` (``ECO_REPAIR_TARGETS``
in ``flow/eco_flow.mk``) ``flow/scripts/eco_repair.tcl`` therefore repairs
once more on the routed database and its extraction, in six rounds
(``repaired/`` to ``repaired6/``, the last of which the finish stage
takes), with eight threads (``ECO_REPAIR_THREADS``), since the
rounds run alone. Each round reads the last round's extraction, repairs
slew, runs its own steps (``flow/scripts/eco_repair_STEPS.tcl``), legalizes
the cells that it adds, sizes or moves with one free site on each side and
every other cell locked, gives the changed nets new guides from an
incremental global route, routes in detail with the clock nets' wires kept,
and extracts. A round is redone when the content of its input database or
of its scripts changes.

- Round 1 (``sizing``) repairs setup with a margin of 10 ps, first by
  threshold and pin swaps only (a cell's twin of another threshold has the
  same outline and pins, so it keeps its place and its wires), then by
  every move, and routes every signal net again in detail on its guides.
  Incremental detailed routes of this partition, which keep the untouched
  wires, stopped with DRT-1231 every time, on base flop pins up to a few
  microns from the nearest change (the run record *ECO revision*).
- Round 2 (``causes``) mends the copied paths at their causes. On routed
  parasitics the resizer's own buffering fails (RSZ-0075), and its pin
  swaps and clones are timed on wires that no longer fit them, so round 2
  takes the copied cells' inputs from ahead of the base's hold delay cells,
  moves new registers that miss setup to a later clock leaf of their clock
  within 20 um, puts a BUFx4f beside each driver of a net on the paths
  within 10 ps whose pins span more than 30 um, swaps thresholds, and
  repairs hold with a margin of 10 ps. It routes only the changed nets, or
  every signal net if the router stops with DRT-1231.
- Round 3 (``straighten``) pulls the copied cells of the paths within
  10 ps onto their paths. The ECO stage places a copied cell at the centre
  of everything that it connects to, so the cone copied for one endpoint
  ran up and down the partition: round 2's worst path went through copied
  cells between y = 37 and 101 um on its way from y = 34 to 76 um. Each
  copied cell whose output has less than 10 ps of slack moves to the place
  that gives the best worst link, each link to a driver or a load keeping
  its slack less 0.7 ps a micron of added half perimeter, and no link
  ending longer than 30 um unless it started longer. Runs of such cells
  next to each other on a path are first tried together on the straight
  line between their neighbours. It judges one cell at a time on the stale
  extraction, so the route decides: on ``sca_stats_eco`` it left one
  endpoint at -16.0 ps against three at -18.7 ps. Forms without the cap
  (a slew miss) and with a weighted median (-60.4 and -29.7 ps) did worse.

- Round 4 (``leaves``). The ECO stage hangs each new register on the
  nearest leaf of its clock, and four of ECO 2's stayed on early leaves
  (250 to 267 ps at SS against 305 to 362 ps for the base registers), which
  makes 112.5 ps of skew inside ``sca_stats_eco``. Round 4 moves each new
  register outside the base registers' window to the ungated leaf of a
  base register within 30 um that keeps the best setup on both sides, and
  repairs the hold that the shift takes. Its result is in the run record
  *ECO revision*.

- Rounds 5 and 6 (``pull``, the same steps twice) take out the detours
  that round 3 left because side inputs held the copied cells in place.
  After round 4 the one path that missed (into ``sharp[2]``, -16.0 ps) ran
  from y = 65 um up to three copied cells at y = 130 um and back down to
  y = 84 um, about 100 um of wire more than the straight line, and those
  cells' other inputs were nets of 8 to 16 loads around y = 120 um with
  300 ps or more of slack. Each path that misses is cut into windows of up
  to four copied cells in a row; a window at least 30 um (half perimeter)
  off the straight line between its neighbours moves onto that line, the
  largest detours first, when every link that grows keeps its slack less
  0.7 ps a micron, and a link that ends longer than 30 um still has 50 ps
  left after a buffer's 20 ps. Such a link gets a BUFx4f: on an input, beside
  the net's pin nearest to the moved pins, so that it drives the long wire
  to them alone. Each round ends with the hold repair of the others. The
  second round finds the next detour on the path that the first one
  exposes.

With ``ECO_PLACED_ONLY=1`` the ECO stage saves ``14_eco_placed.odb``
before routing.

Neither ECO changes the top's RTL, and the ECO stages keep the partitions'
pins, so ``make gds-inhassoro_sca_eco`` synthesizes the top from the ECO
revision's sources, stops unless that netlist equals the base's (source
attributes aside) and the ECO partitions' abstracts equal the base's, and
then takes the base top's routed database through the top's one ECO stage
(``flow/scripts/eco_top.tcl``) and streams it with the ECO partitions' GDS.
That stage swaps the buffers between each reset port and its synchronizer
(``input13`` and ``input15``) to their SLVT twins in place, which keeps
every cell, place, pin and wire. It is there for flat timing across the
levels: the reset ports' budget counts from the mean clock arrival of
every flop, ECO 2's routed patch puts ``sca_stats_eco``'s flops 22 to
26 ps later than the base's, and the bound from ``core_rst_n`` to its
synchronizer, +2.6 ps in the base revision, read -2.2 ps in the ECO
revision before the swap (on the RTL of 9af0211). The stage also swaps the
two forward registers that drive ``u_lane2``'s ``in_data[29]`` and
``in_data[62]`` to their RVT twins, because the rerouted lane ECO's view
holds those pins 89 ps, and the ECO top's sign-off of 2f74683 read
-3.65 ps of hold at FF there. ``make views-eco`` writes the ECO partitions'
timing views from the ECO stage's extraction, one corner a session, and
the ECO top's sign-off times the top with them.

ECO 1 on the lane passes sign-off with 44 new cells and no cell moved. The
figures of ECO 2's routed patch on ``sca_stats`` after each repair round
are in the run record *ECO revision* in ``runs/``.

Results
~~~~~~~

The figures of each run are in the run records *Lane clock tree and routing*
and *Partition clock trees and routing* in ``runs/``, and in
``runs/signoff.csv``.

Measurement scripts
-------------------

The sign-off command times each level on its own, with the partitions by
their timing views at the top, and does not measure the clock tree across
the levels, the threshold mix or the utilization, and it counts cells only
as a total. Four scripts of the project measure these on the results of a
full sign-off run, the flow's netlists and the final databases. They write to
``build/measure`` and print every step as they go.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Sessions
     - Report
   * - ``flat-timing``
     - ``final.v`` and SPEF of every level
     - ``sta``, one for each mode and corner
     - ``flat_timing.txt``, worst paths in ``flat/paths_MODE_CORNER.txt``
   * - ``clock-tree``
     - the same, functional mode
     - the two functional sessions
     - ``clock_tree.txt``
   * - ``cell-report``
     - ``build/LEVEL/final.odb`` of every level
     - one ``openroad`` session
     - ``cells.txt``
   * - ``cell-breakdown``
     - ``1_synth.v``, ``1_synth.sum``, ``7_scan.odb``, ``8_gpl.odb``,
       ``9_stitch.odb`` and ``final.odb`` of every level
     - one ``openroad -python`` session for each database
     - ``breakdown.txt``

.. code-block:: sh

   make -j2 flat-timing clock-tree
   make cell-report cell-breakdown

Every session runs on one thread, so ``-j2`` runs two of them side by side.
A figure that misses its limit is printed with ``MISS`` and listed in the
report, and the target still succeeds unless you set
``MEASURE_FAIL_ON_MISS=1``. A script that cannot measure always fails: a
missing input, a netlist that does not link, a database that cannot be read
or a figure that it cannot parse stops it with a nonzero exit. The first line
of each report names the target, the commit (with ``-dirty`` for an edited
checkout) and whether parasitics were read.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``NETLIST_LEVEL``
     - ``build/signoff/LEVEL/layout/final.v``
     - netlist of a level
   * - ``SPEF_SS_LEVEL``, ``SPEF_FF_LEVEL``
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
     - parasitics of a level at each corner
   * - ``SPEF_CORNER_SS``, ``SPEF_CORNER_FF``
     - ``slow``, ``fast``
     - file names of the extraction corners, to be set to those of the
       sign-off run
   * - ``FLAT_TOP``
     - ``inhassoro_sca``
     - a partition name times that partition alone
   * - ``FLAT_MAX_UNANNOTATED``
     - 10
     - loaded nets without parasitics that a run accepts
   * - ``MEASURE_WITHOUT_SPEF``
     - 0
     - 1 reads no parasitics, for trials on placed netlists
   * - ``MEASURE_FAIL_ON_MISS``
     - 0
     - 1 makes a listed miss fail the target
   * - ``CELL_ODB_LEVEL``
     - ``build/LEVEL/final.odb``
     - database of a level for the cell report
   * - ``BREAKDOWN_BUILD``
     - ``build``
     - folder with the build folders of the levels for the breakdown

Flat timing
~~~~~~~~~~~

Each session reads the standard cells of one corner (SS or FF), the
typical-only macro views and the netlists of all three levels, so the
partition copies link as modules and are timed cell by cell. The top's SPEF
is read as it is and each partition's into every copy (``read_spef -path
u_lane0`` and so on). Only the top's constraints of the mode are read,
after the SPEF and with ``clock_tree_built`` set, and clocks are
propagated. The partitions' port budgets do not apply, because their ports
are internal nets here. The lane's ``fakeregfile_64x64`` gets the 10% macro
derate that the top's file gives only to its own macro.

A tap, filler or decap has no Liberty view and links as an empty box. Any
other undefined module fails the run, and so do more than
``FLAT_MAX_UNANNOTATED`` loaded nets without parasitics. Outputs that drive
nothing, such as the dummy loads of a clock tree, are not counted.

A session prints the worst setup and hold slack (``PASS`` when it is not
negative), the total negative slack and the number of unconstrained
endpoints, and it fails when any endpoint is unconstrained. In shift mode it
first holds the SE pin of every clock gate at 0 (see *Constraints*), so that
the registers behind the gates are timed too. The examples in this section come from
``make -j2 flat-timing clock-tree FLAT_TOP=sca_stats`` on the trial tree of
``sca_stats`` (its ``12_cts.odb`` written out as a netlist, with the
placement estimate of its wires as SPEF), so they are trial figures, not
sign-off figures:

.. code-block:: text

   flat func ss: setup_wns_ps 52.1 PASS
   flat func ss: setup_tns_ps 0.0
   flat func ss: hold_wns_ps 10.6 PASS
   flat func ss: hold_tns_ps 0.0
   flat func ss: unconstrained_endpoints 0
   flat func ss: parasitics spef

On the routed ``sca_stats`` of 3a07709 without parasitics, the shift session
held 220 gates and timed every endpoint (7,086 were unconstrained before), and
a func session with the input delays taken out of a copy of the constraints
failed on 534 unconstrained endpoints.

With ``MEASURE_WITHOUT_SPEF=1`` wires count as zero, and every report says
that its figures are no sign-off figures. Use it only to try the scripts on
netlists written from placed databases.

Clock tree
~~~~~~~~~~

In the functional sessions the latest rising arrival of ``core_clk`` and
``enc_clk`` is taken at every flop and macro clock pin and grouped by level.
The clock pin of a partition copy is a hierarchical pin without a timing
point of its own, so the first cells on its clock net inside the copy stand
for it. The internal figures leave out the short wire from the pin to those
cells. A register clock pin that no clock reaches stops the run, because it
would otherwise drop out of every figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
   * - Insertion from the top's ``core_clk`` pin to every flop, of the top
       and of each copy
     - 595
   * - Insertion inside a copy, flop arrival less the arrival at the copy's
       clock pin
     - 350
   * - Skew over every ``core_clk`` flop of every level
     - 100
   * - Skew inside each copy
     - 80
   * - Insertion and skew of the top's ``enc_clk`` flops
     - 595 and 100
   * - Macro clock pins of each level
     - reported, no limit

With ``FLAT_TOP=sca_stats`` the partition's own limits (350 ps and 80 ps)
apply to its flops. The trial tree gives at SS:

.. code-block:: text

   clock func ss: core_clk sca_stats flops 6307
   clock func ss: core_clk sca_stats insertion_min_ps 345.4
   clock func ss: core_clk sca_stats insertion_max_ps 391.0 limit 350 MISS
   clock func ss: core_clk sca_stats skew_ps 45.6 limit 80 PASS
   clock func ss: core_clk sca_stats macro_insertion_max_ps 316.9

Cell report
~~~~~~~~~~~

The SLVT share counts the cells whose master ends in ``_SL`` among the
standard cells of a level, taps, fillers and decaps left out, against the
35% limit. It is printed again with those cells counted, and with the clock
tree cells apart (buffers and inverters with an input on a clock net,
dummy loads included). With all three databases read, the design's share is
printed too, with the lane counted four times.

Utilization is given twice: standard cells and macros over the core, and
standard cells over the core outside the macros and their 1 um keep-outs.
For a partition the second figure is printed beside its 48% start, and the
difference shows how much the clock tree and repair added. The top has no
utilization target.

Cell breakdown
~~~~~~~~~~~~~~

``scripts/cell_breakdown.py`` reads each level's netlist with its module
hierarchy and gives every cell the function of the RTL module that holds it.
Flops, clock gates and logic cells are counted apart, and so are the
inverters that only restore a flop's ``QN``. In a level's own module the
registers are grouped by name, and each logic cell goes to the one group
whose registers or ports it feeds, or else to the module's own function. The
report says whether ``1_synth.sum`` matches the RTL of the checkout, so a
breakdown of an older netlist shows as such.

The scan swap is counted by finding every synthesized flop by name in
``7_scan.odb``, and the cells that the scan stage added are its standard
cells less the netlist's, taps left out. Stitching is compared with global
placement, since timing-driven placement takes buffers out. In ``final.odb``
a cell is counted as synthesized when its name is in the scan stage's
database, and otherwise by the name that the flow gave it (``hold``, ``clk``
and the clones of clock gates, ``place``, ``load_slew``, ``wire``, ``clone``,
``round_`` and ``eco_``). A name of no known kind is counted as other and
printed. The design's totals weigh the lane four times.

Seeing a script fail
~~~~~~~~~~~~~~~~~~~~

Before a full sign-off run none of the default inputs exists, so all of
these must stop with ``FAIL``:

.. code-block:: sh

   make flat-func-ss
   make cell-report
   make cell-breakdown

A netlist whose partition module is renamed stops ``flat-func-ss`` at the
link, a truncated netlist at ``read_verilog``, the SPEF of the wrong level
at the count of unannotated nets, and a lane netlist whose root clock buffer
is driven from ``rst_n`` at the clock tree figures. A truncated database
stops ``cell-report`` when it is read. ``cell-breakdown`` stops on a missing
input, on a netlist that ends inside a module, on a module renamed in the
netlist (its instances have no cell area) and on a truncated database.
