Integration
===========

Inhassoro-SCA reaches chip integration as one hard block, of which the chip
places two instances. The four lanes and the statistics partition are hardened
inside it, so you integrate only the top level. What the ports do is
specified in *Interface*.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module
     - ``inhassoro_sca``
   * - Outline
     - 373.68 x 186.84 um, fixed at RTL freeze
   * - Signal layers
     - M1 to M7
   * - Power layers
     - M8 and M9 mesh over the whole block
   * - Supplies
     - ``VDD`` and ``VSS``
   * - Cells
     - 188,170 after routing, 161,832 at synthesis (the specification,
       section "Cells by function")
   * - Macros
     - 38
   * - Signal pins
     - 545
   * - Corners
     - SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold, both
       with the kit's one set of RC rules and no RC corner, TT (0.70 V) for
       power and IR drop, with 5% OCV

The block uses every layer up to M9, so chip signals must be routed around it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin side
     - Insertion delay
     - Skew
   * - ``core_clk``
     - 1.000 ns
     - 10.0 ns
     - South, centre
     - At most 595 ps to any flop
     - 100 ps
   * - ``enc_clk``
     - 1.250 ns
     - 10.0 ns
     - East
     - At most 595 ps to any flop
     - 100 ps

The two clocks are asynchronous to each other, and every crossing between
them is inside the block. The port budgets below are taken from the mean
clock arrival at the block's port registers, so you must balance the clocks
of frame fetch and of the encoder cluster against that arrival. The
insertion delay in the block's timing views gives it.

Both resets are active low and may be asserted and released at any time,
because the block synchronizes assertion and release into each of its domains.
Hold a reset low for at least 8 cycles of both clocks, that is at least 10 ns
in ``func`` and 80 ns in ``shift``, and keep both clocks running while either
reset is low. After ``core_rst_n`` is released, ``pix_ready`` stays low for
about 70 cycles while the block clears its tables, and frame fetch must wait
for it. ``enc_rst_n`` alone leaves the pixel input running. The outcome of each
reset at the ports is in *Interface* (section "Resets").

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - Count
     - Side
     - Clock
   * - ``core_rst_n``
     - in
     - 1
     - West
     - Asynchronous
   * - ``pix_valid``, ``pix_data``
     - in
     - 491
     - West
     - ``core_clk``
   * - ``pix_ready``
     - out
     - 1
     - West
     - ``core_clk``
   * - ``core_clk``
     - in
     - 1
     - South, centre
     -
   * - ``scan_en``
     - in
     - 1
     - South
     - Either
   * - ``scan_in``
     - in
     - 7
     - South
     - Either
   * - ``scan_out``
     - out
     - 7
     - South
     - Either
   * - ``enc_clk``
     - in
     - 1
     - East
     -
   * - ``enc_rst_n``
     - in
     - 1
     - East
     - Asynchronous
   * - ``dec_valid``, ``dec_data``
     - out
     - 33
     - East
     - ``enc_clk``
   * - ``dec_ready``
     - in
     - 1
     - East
     - ``enc_clk``

The pixel pins are ordered along the west edge by quadrant, in the order of
the lanes that they feed. The LEF abstract gives the layer and position of
every pin. ``scan_en`` must be 0 in functional mode.

Timing budgets
--------------

The block assumes the external delays below, measured from the mean clock
arrival at its port registers. Your side of each path must fit in them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - External delay
     - Your side of the path
   * - ``pix_valid``, ``pix_data``
     - ``func``
     - Input 400 ps
     - Launch in frame fetch to the block's pin
   * - ``pix_ready``
     - ``func``
     - Output 450 ps
     - Block's pin to capture in frame fetch, setup included
   * - ``dec_valid``, ``dec_data``
     - ``func``
     - Output 500 ps
     - Block's pin to capture in the encoder, setup included
   * - ``dec_ready``
     - ``func``
     - Input 550 ps
     - Launch in the encoder to the block's pin
   * - Other pins
     - ``func``
     - 500 ps
     - Both directions
   * - Every pin
     - ``shift``
     - 3.0 ns
     - Both directions

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` or stronger,
and every output to drive at most 10 fF. Put a buffer next to the block where
an output would see a larger load. The setup uncertainty is 30 ps and the hold
uncertainty 8 ps on both clocks. ``pix_ready``, ``dec_valid`` and ``dec_data``
come straight from registers.

Power and IR drop
-----------------

The block's M8 and M9 mesh is fed at points on its M9 straps at least 50 um
apart for each rail. These points stand for the chip grid in the block's own
analysis. The specification allows 3% static drop per rail, 21 mV at TT,
from those points to any cell or macro pin of the block. It is divided as 2.0%
(14 mV) in the top grid and 1.0% (7 mV) in each partition's grid, and the
derivation is in *Inhassoro-SCA* (section "Static IR drop"). The drop of the
chip grid up to the feed points is outside this budget.

The top's share holds only at the feed points that its analysis uses, so the
chip must feed every instance of the block at exactly those points. Each
point is a 16 um bump pad that contacts every M9 strap of its rail under it.
The pads stand in columns 48 um apart, and along a column 50 um apart. The
table gives their centres from the block's lower-left corner, unrotated.

.. list-table::
   :header-rows: 1

   * - Rail
     - Column centres, x (um)
     - Pad centres, y (um)
   * - ``VDD``
     - 25.864 + 48k, k = 0 to 7
     - 45, 95, 145 in even columns, 20, 70, 120, 170 in odd columns
   * - ``VSS``
     - 28.864 + 48k, k = 0 to 7
     - 20, 70, 120, 170 in even columns, 45, 95, 145 in odd columns

The same columns moved by one or more M9 strap pitches (6 um) give up to
2.60% in the top (the run record *Sixth routing pass*), so a chip bump grid
that meets the block at another phase is outside the analysed case. Both
analyzers of the chip must therefore be placed so that the chip's bumps fall
on these centres, that is, with their origins on the chip's bump lattice at
the same offset. ``make power-sources`` writes the same points into the top's
sign-off configuration.

The macros draw a fixed 70 mW in the analysis, and the logic's power comes
from the power analysis of the final netlist on the desktop-capture workload.
The IR report of each level gives the power that was used.

Scan chains
-----------

The block has full scan, with seven chains, each within one clock domain and
one partition. In ``shift`` mode ``scan_en`` is 1 and both clocks run at
10 ns. The synchronizer stages are the only flops on no chain, and the macros
are disabled while ``scan_en`` is 1. Hold ``core_rst_n`` and ``enc_rst_n`` at 1
through every shift cycle: the ``shift`` constraints hold both resets
released, so no path from a reset pin is timed at the shift clock.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Contents
   * - 0 to 3
     - ``core_clk``
     - ``u_lane0`` to ``u_lane3``
   * - 4
     - ``core_clk``
     - ``u_stats``
   * - 5
     - ``core_clk``
     - Top registers on ``core_clk``
   * - 6
     - ``enc_clk``
     - Top registers on ``enc_clk`` (FIFO read side and ``dec_`` registers)

The chains differ widely in length. The longest is chain 4, about 5,800 flops
(the 4,800 of ``u_stats``'s logic and two 521-bit feed-through stages, an
estimate), which takes 58 us per load at 100 MHz. The netlists give the exact
lengths. Apply both resets after scan test and before functional traffic.

Macros
------

The block holds 38 macros of the ASAP7 kit. Each sits behind a wrapper of the
project, and the RTL is simulated with behavioural models of the project
because the kit's models are stubs or have other ports.

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Count and place
     - Size
     - Power
   * - ``fakeregfile_64x64`` (1R1W)
     - ``sca_rf_64x64``
     - 8 in each lane, one row along the lane's outer edge
     - 8.36 x 28.0 um
     - 2 mW
   * - ``fakeram7_64x28`` (single port)
     - ``sca_sp_64x28``
     - 4 in ``u_stats``, 2 in the decision strip
     - 14.63 x 6.0 um
     - 1 mW

The macros have no reset. After core reset the logic clears them before it
accepts pixels. The kit gives the macros a single typical Liberty view, which
the slow-corner analysis derates by 10%, so every timing figure through a
macro is an estimate.

ECO revision fields
-------------------

The ECO revision adds two configuration registers, ``DITHER_TOLERANCE`` at
0x02 and ``EDGE_RULE`` at 0x03 (*Interface*, section "ECO revision"). You set
them with configuration packets on the pixel port like any other register.
The top already carries every address from 0x02 to 0x0F to the partitions,
so neither ECO changes the top's RTL, its pins or its packet format; the
ECO top's layout differs from the base's only in the threshold of the two
reset input buffers (*Physical design*, section "Functional ECO"). Both
registers reset to 0, which gives the base revision's results, and a write
takes effect at the first CTU that starts after it. Software that drives both
revisions can write them unconditionally, since the base revision ignores
writes to 0x02 and 0x03.

Deliverables
------------

The block is delivered in two revisions: the base revision and the revision
with both functional ECOs. Each revision has the views below for each level
(``inhassoro_sca``, ``sca_hash_lane`` and ``sca_stats``). The Makefile builds
them from a clean checkout, and ``make signoff`` rebuilds every level to GDS,
ECOs included, and runs sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the level
   * - LEF
     - Abstract with pins, blockages and supply pins
   * - Liberty
     - Timing view of the level at the SS, FF and TT corners
   * - Netlist
     - Final gate-level Verilog
   * - SPEF
     - Extracted parasitics for SS, FF and TT, from one set of the kit's RC
       rules, which serves every corner
   * - SDC
     - Constraints for ``func`` and ``shift``
   * - Timing reports
     - Setup and hold in every mode at both corners
   * - IR reports
     - Static drop on ``VDD`` and ``VSS`` at TT
   * - Sign-off report
     - The verdict and figures of the sign-off run

Until sign-off passes at every level, ``signoff/pending`` lists each open
item with its figure, and the README says that the block is not signed off.

Hand-off views
--------------

``make -j 2 handoff`` writes the views of every level into
``build/handoff/REVISION/LEVEL/``. ``HANDOFF_REVISION`` selects the revision
and is ``base`` unless given. The base revision reads each level's final
database and GDS in ``build/LEVEL/`` and the level's sign-off run in
``build/signoff/LEVEL/``. The ECO revision (``HANDOFF_REVISION=eco``) reads
``build/LEVEL_eco/``, the sign-off run ``build/signoff/LEVEL_eco/`` and the
configuration ``signoff/LEVEL_eco.toml`` by the same rules. The target builds
no database and runs no sign-off: a missing input stops it with an error that
names the file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - The flow's final GDS, partitions merged at the top
   * - ``LEVEL.lef``
     - Abstract written from the routed database, with the layers that the
       level occupies blocked
   * - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``
     - Timing view of each corner, each written in a session of its own on
       the extracted wires, from constraints without input drivers and with
       ``scan_en`` free, so that a view holds the arcs of both modes. Every
       view gives a default slew limit of 320 ps at its pins.
   * - ``LEVEL_clock_CORNER.txt``
     - Mean clock insertion to a partition's flops, which the top's tree
       balances against
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Final netlist without and with supply pins, taps and fill left out
   * - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``, ``LEVEL_tt.spef``
     - Parasitics of the sign-off run's extraction, the files that flat
       timing reads
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode as the slow-corner session resolved them on
       the built tree, with the port budgets taken from a register at the
       mean clock arrival
   * - ``timing/MODE_CORNER_setup.rpt``, ``timing/MODE_CORNER_hold.rpt``
     - The 20 worst paths of each path group in ``func`` and ``shift`` at SS
       and FF
   * - ``timing/summary.txt``
     - Worst and total negative slack and the count of violating endpoints
       for each mode, corner and check, with the count of loaded nets
       without parasitics and of unconstrained endpoints
   * - ``ir/VDD.rpt``, ``ir/VSS.rpt``, ``ir/RAIL.voltage.csv``
     - Static drop of each rail at TT and the voltage at every cell and macro
       pin
   * - ``ir/summary.txt``
     - Power, worst drop and its place for each rail
   * - ``files.txt``
     - Size and the first 16 hex digits of the SHA-256 of every file

The top is timed with the partitions' views of the same revision, and its IR
analysis draws each partition's current as that partition's own analysis
gives it. The IR analysis takes each instance's power from the sign-off
run's power table on the desktop-capture workload, adds the macro power of
the level's limits to each macro, and feeds the top at the bump points of its
configuration and a partition over its supply pins.

Note that in ``shift`` mode OpenSTA passes no clock edge through a clock gate
whose SE is held at 1. The shift reports therefore hold the SE pin of every
clock gate at 0, which passes the clock as scan shift does, and the written
SDC keeps ``scan_en`` at 1 alone. Apply the same to a shift session of your
own, or the registers behind the gates go untimed. Every figure through a
macro rests on the macro's typical-only view and is an estimate.
