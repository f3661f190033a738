Inhassoro-SCA
=============

Inhassoro-SCA is the screen-content analyzer and coding-tool preselector of a
cloud screen-sharing encoder. For every 64x64 CTU of a captured frame it
counts the distinct colors and measures luma, gradients and edge runs, and it
tells the encoder, for each of the 85 quadtree nodes, whether palette coding,
intra block copy and transform skip are worth trying. The encoder chip carries
two of these analyzers.

The block is built in ASAP7 in two levels. The top holds the input
distribution, packet decode, the decision walkers and the output FIFO. Two
hardened partitions sit below it: the color-hash lane, placed four times, and
the statistics partition. The analyzer runs on ``core_clk`` at 1.0 GHz at the
slow corner and hands its decisions to the encoder on ``enc_clk`` at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module and instances
     - Cells
     - Macros
   * - Top
     - ``inhassoro_sca``
     - 25,989
     - 2 ``fakeram7_64x28`` (threshold tree)
   * - Color-hash lane
     - ``sca_hash_lane``, ``u_lane0`` to ``u_lane3``
     - 23,698 each
     - 8 ``fakeregfile_64x64`` each (hash table)
   * - Statistics partition
     - ``sca_stats``, ``u_stats``
     - 41,051
     - 4 ``fakeram7_64x28`` (block features)
   * - Block
     -
     - 161,832 (90,738 unique), 188,170 after routing
     - 38

The cell counts are those of the synthesized netlists, and the block's
routed count has the lane four times. The first plan estimated 20,000 cells
for a lane, 21,000 for ``sca_stats`` and 12,000 for the top, about 113,000
placed cells in all. The lane came out near its estimate, while
``sca_stats`` and the top need about twice theirs, mainly for their
registers. `Cells by function`_ gives the breakdown and its source.

Everything that is seen at the ports, at the partition boundaries and in the
configuration registers is specified in *Interface*, which is binding. Where
this page and *Interface* differ, *Interface* holds. Each unit's
micro-architecture is described in *Color-hash lane*, *Statistics partition*
and *Top level*, and the implementation scripts in *Physical design*.

Function
--------

The input is a valid/ready stream of 490-bit beats on ``core_clk``. A pixel
beat carries one 4-pixel row segment of each 32x32 quadrant, in 10-bit RGB
4:4:4, and 256 pixel beats make a CTU. A configuration beat carries one
register write and takes effect at the next CTU. The output is a valid/ready
stream of 32-bit decision words on ``enc_clk``, 85 for each CTU, each with the
three enables and the node's color count.

Lane ``q`` counts the distinct colors of quadrant ``q``. It merges equal
colors of a beat, hashes each remaining color to one of four banks of 64
entries (``NUM_BANKS`` = 4, or two banks of 128 entries with the accepted
value 2), and updates the entry in a read-update-write loop. A color whose home
entry holds another key probes the next four entries, and a color that finds
no place is parked in an eight-entry overflow buffer, where it keeps counting.
Once 128 colors are stored a new color is refused, and so is a color that
finds no place while seven are parked. A refused color marks its 8x8 block
saturated. The outcome is defined by the sequential
procedure in *Interface* (section "Color counts"), in which pixels are taken
one at a time in stream order. The lane handles up to four colors per cycle
and still reproduces that procedure exactly. While a color probes, the younger
colors behind it are held and replayed after it, so colors are stored, parked
and refused in pixel order whatever the stalls. At the end of the quadrant a
scan of the table gives the counts of the quadrant's 21 nodes and its dominant
count. These ordering and replay rules are model-checked in Murphi, and *Lane
model* states what the models found and what they leave out.

The statistics partition computes luma with the BT.709 weights in Q8, the
horizontal and vertical luma differences, sharp and flat pixels and sharp runs
for all 16 pixels of a beat. It accumulates one 28-bit feature word for each
8x8 block and sums them for the 21 larger nodes.

The top decodes the stream, sends pixel beats and configuration writes to the
partitions in stream order, collects the lane counts and walks the threshold
tree once for each node. The count of node 0 is the saturating sum of the four
quadrant counts. This is an upper bound, because one color can appear in
several quadrants, and the reference model computes the same sum (see *Design
review*, DR-7).

Every constant product (the hash multiplier and the luma weights) is built as
a minimum-adder shift-and-add graph, following "Solving the Multiple Constant
Multiplication Problem with Constraint Programming" (sections "CP Model" and
"Results"). No generic multiplier is instantiated.

Pipeline
--------

A CTU passes through the phases below. The lanes, the statistics partition and
the count banks each keep two sets of tables used in turn, so the pixels of
the next CTU flow in while the previous one is scanned and walked.

.. list-table::
   :header-rows: 1

   * - Phase
     - Unit
     - Work
   * - Input
     - Top
     - Two-entry skid buffer behind the registered ``pix_ready``, tag
       decode and beat order check, distribution registers
   * - Features
     - ``u_stats``
     - Boundary register, luma, gradients, runs and block accumulators.
       Feature words go into one of two macro sets, two copies per set (one
       for each walker)
   * - Feed-through
     - ``u_stats``
     - Two register stages that repeat the partition channel on the
       ``fwd_`` ports toward the lanes
   * - Insertion
     - Lanes
     - Input FIFO (8 entries), merge, hash, bank arbitration and 4x4
       crossbar, read-update-write loop per bank with one-cycle forwarding,
       probing with replay, overflow buffer
   * - Scan
     - Lanes
     - The four macros of the filled set are read in parallel over 64 cycles
       and written back invalid. The 22 count words follow, one per cycle
   * - Counts
     - Top
     - Node 0 is formed from the quadrant counts. Two banks of 85 counts
   * - Walks
     - Top
     - Walker 0 takes the even nodes and walker 1 the odd ones. Each issues
       one tree read per cycle and reads its features on ``ft0_`` or ``ft1_``
   * - Output
     - Top
     - 32-word FIFO, written on ``core_clk`` and read on ``enc_clk``

A beat is sent to the partitions only when every lane holds a credit for its
input FIFO. ``u_stats`` takes no credits and never stalls, because the top
withholds the first beat of a CTU whose feature set the walkers are still
reading. Every set and count bank has a busy flag, and a producer whose next
set is busy stalls. The stall reaches ``pix_ready``, so nothing is overwritten
and a long ``dec_ready`` low only slows the input.

Configuration writes for the partitions travel in the partition channel
between the beats they arrived between. Each phase stages a field when it
reaches it and applies it when the phase starts its next CTU. Tree-node writes
wait in a 16-entry queue and are written to both tree macros in the gap between
walks, once the walks of every older CTU have ended (see `Throughput`_).

Floorplan
---------

Data flows west to east. The pixel stream enters on the west edge and the
decisions leave on the east edge. The sizes below follow from the
synthesized cell areas at 48% utilization (see `Area and utilization`_ and
*Physical design*, section "Sizes"). The outline was fixed at RTL freeze,
and the partitions took their present sizes with the changes of commit
f6c6087.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Size
   * - Outline
     - Width twice the height
     - 373.68 x 186.84 um
   * - Input strip (top logic)
     - Along the west edge
     - 12.0 um wide
   * - ``u_stats``
     - Beside the input strip, full height
     - 69.984 x 173.88 um
   * - ``u_lane0``, ``u_lane1``
     - North row, west to east
     - 119.232 x 81.0 um each
   * - ``u_lane2``, ``u_lane3``
     - South row, west to east
     - 119.232 x 81.0 um each
   * - Decision strip (walkers, tree macros, counts, FIFO)
     - Along the east edge
     - 29.5 um wide

In ASAP7 M7 runs north-south and M8 carries power. A top-level wire can
therefore cross a partition only north-south, on M7, and every east-west
top-level wire runs in a channel on M2, M4 and M6. Channels are at most
12 um wide. They lie between the partition columns, between the lane rows and
along the north and south edges. Repeaters and pipeline registers are placed
only in the channels and in the two top strips.

The pixel bus enters ``u_stats`` and crosses it inside the partition.
``u_stats`` drives the lanes' channel from its east edge through a registered
feed-through. ``u_lane0`` and ``u_lane2`` take theirs across the channel
beside it, and the entries for ``u_lane1`` and ``u_lane3`` run east in the
north and south edge channels. The lanes' count words, the feature ports and
the tree writes share the channel between the lane rows.

Each lane places its eight macros in one row along its outer edge (north for
``u_lane0`` and ``u_lane1``, south for ``u_lane2`` and ``u_lane3``), without
rotation, so that their M4 supply pins cross the M5 straps. The
``fakeregfile_64x64`` has all its signal pins on one 28 um edge. The two
macros of a bank (set 0 and set 1) are mirrored so that these edges face each
other across the bank's loop logic. ``u_lane1`` and ``u_lane3`` are mirrored
copies of ``u_lane0`` and ``u_lane2`` where that shortens the buses.

Pixel pins are ordered along the west edge by quadrant, decision pins are on
the east edge and scan pins on the south edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Pin
     - Clocks
   * - ``core_clk``
     - 1.000 ns
     - 10.0 ns
     - South edge, centre
     - Everything except the FIFO read side
   * - ``enc_clk``
     - 1.250 ns
     - 10.0 ns
     - East edge
     - FIFO read side and the ``dec_`` registers

The two clocks are asynchronous to each other. ``core_clk`` runs in a trunk
from the middle of the south edge to the clock pin of each partition, which is
placed at the middle of the partition edge that faces the trunk, and to the
top's own leaf regions. The top's flops are balanced against the partitions'
internal insertion delay, which the partitions' timing views carry.
``enc_clk`` has a small tree of its own in the decision strip. Every clock gate
is an ``ICGx1_ASAP7_75t_R`` or larger behind ``sca_clock_gate``, with its test
enable on ``scan_en``.

Every clock-domain crossing is in the top and uses one of the schemes below.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``core_rst_n`` and ``enc_rst_n`` into each domain that they reset
     - ``sca_reset_sync`` per domain, so assertion and release are both
       synchronized
   * - FIFO write pointer to ``enc_clk``, read pointer to ``core_clk``
     - Gray code, 6 bits, through ``sca_sync``
   * - FIFO reset handshake, both ways
     - ``sca_sync``
   * - FIFO words to the ``dec_data`` register
     - Read only behind the synchronized write pointer

The Gray pointers and the reset inputs are constrained to a maximum delay of
one ``core_clk`` period. This keeps the bits of a pointer within one period of
each other, so the receiving side never sees two bit changes in flight.

Power
-----

The partitions have M1 and M2 rails, M5 and M6 straps and their supply pins on
M6. Macro supply pins (M4) connect to the M5 straps. The top uses the same
lower grid in its own regions, M7 straps, and an M8 and M9 mesh over the whole
die, and it joins the partitions' M6 pins from M7. Signals route on M1 to M7
at the top and M1 to M6 in the partitions. M8 and M9 carry only power. The
top is fed at points on its M9 straps at least 50 um apart per rail, which
stand for the chip grid.

Scan and test
-------------

The block has full scan. Every flop is on a chain except the stages of the
synchronizers, and every clock gate passes the clock while ``scan_en`` is 1.
A chain stays within one clock domain and one partition, and the top stitches
the partition chains to its ``scan_in`` and ``scan_out`` pins. The seven
chains are listed in *Interface* (section "Top-level ports").

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. The
macro wrappers force the read and write enables off while ``scan_en`` is 1,
so shifting never writes a macro. After scan test the flops hold pattern data
and the macros hold whatever the last functional cycle left, so you must apply
both resets before functional traffic.

Besides the sign-off command, the project's own scripts run a scan shift
simulation through every chain and a short four-state simulation in Icarus in
which no control output is unknown after reset (see *Verification*).

Resets and mode changes
-----------------------

``core_rst_n`` and ``enc_rst_n`` are asserted and released asynchronously at
the pins. Each is synchronized into every domain that it reaches, assertion
and release alike. Every register inside uses a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. The top sends a registered
``rst_n`` to each partition, released in the same cycle in all five.

After core reset the macros still hold old or random contents. Each lane
therefore writes every entry of both sets invalid, 64 cycles with all eight
write ports, and the top writes the reset tree into both tree macros.
``pix_ready`` stays low until both are done, about 70 cycles after release.

An encoder reset alone resets both sides of the output FIFO and the ``dec_``
registers, and pixel input continues. The write side of the FIFO is master of
a reset handshake, so that both pointers are 0 before either moves. The
outcome of each reset at the ports, the handshake and the rules for the reset
pins are given in *Interface* (section "Resets").

Configuration changes only at a CTU boundary, in stream order, as described
under `Pipeline`_. A return from ``shift`` to ``func`` needs both resets, as
described under `Scan and test`_.

Budgets
-------

Latency
~~~~~~~

The latency runs from the acceptance of a CTU's last beat at ``pix_`` to the
write of its last decision word into the output FIFO, with no back-pressure.
The specification's limit is 340 core cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input registers, ``u_stats`` forward and lane front end
     - 10
   * - Colors of the last beat, at most four that each read five entries
     - 36
   * - Scan of 64 entries, then 22 count words with the last at the top
     - 91
   * - Count register and arrival flags
     - 2
   * - Walks on the busier walker, with pipeline fill and drain, to the last
       FIFO write
     - 191
   * - Total
     - 330

The top takes the last beat of a CTU only once the lanes have decided every
color of the beats before it, unless every quadrant of the CTU so far holds
at most two colors in beats of one color (*Top level*, section "Input and
decode"). So no backlog of probing work is left in the lanes when the
latency starts, only the colors of that beat: in a CTU that the top takes at
once, the beats ahead of the last beat decide in one group each while it
travels, and its four colors meet only the lane's one or two stored colors
and each other, so they read at most 3, 4, 5 and 5 entries, inside the 36
cycles of the table. The total leaves 10 cycles (3%) of margin, and
the ``dec_`` handshake follows the last FIFO write by at most 28 core cycles
(*Interface*, section "Throughput and latency"). The testbench prints
``FIGURE latency_cycles`` as the worst CTU of every run without output
back-pressure.

The walks set most of the latency. Walker 0 takes the 43 even node numbers.
Tree node 0 and the two nodes that its children name are held in registers,
so a walk of six tree nodes needs at most four macro reads, and 43 nodes at
four reads and one read per cycle take 172 cycles. Fill, drain and the
start register at each walker give 191.

The first count word reaches the top about 70 cycles after the scan starts
(64 entries and the boundary registers). The dominant count is the last of the
22 words, at about 91 cycles, and any tree node can compare it (feature 6).
The walks of a CTU therefore start once every lane's count words and the
CTU's features have arrived.

Throughput
~~~~~~~~~~

The input takes one beat per cycle. A CTU whose quadrants each hold one or
two colors in beats of one color takes 256 cycles. In every other CTU the
last beat waits about 14 cycles until the lanes have decided the colors
before it, so such a CTU takes about 270 cycles even without bank conflicts,
against the specification's 256. The specification's limit is an
average of 400 cycles per CTU on the desktop-capture workload, which leaves
an average of 130 more stall cycles per CTU. The stalls come from these
sources:

- Bank conflicts. Colors of one beat in the same bank are taken one per cycle.
  Four random distinct colors keep the busiest of four banks for 2.1 cycles on
  average (2.75 with two banks), so a photographic quadrant runs at about
  half rate until all 16 of its blocks are saturated. From then on the lane
  stops table updates and no longer stalls. This figure is an estimate.
- Probes and replays, and a full overflow buffer.
- Tree writes that meet a full queue.
- Output back-pressure on ``dec_ready``.
- The feature set of ``u_stats``. It is written again two CTUs later, so the
  first beat of CTU n+2 waits until the walks of CTU n have ended.

The last item ties the chain of the last beat, scan and walks to the CTU
period. At full rate the first beat of CTU n+2 comes 257 cycles after the
last beat of CTU n when the top takes the last beat of CTU n+1 at once, and about 271
cycles after it otherwise. The walks of CTU n end at most 330 cycles after
that last beat, so the first beat waits up to about 60 cycles with the
deepest trees and the slowest last beat, and up to about 75 cycles with the
deepest trees after such a CTU n+1. The scan alone (91 cycles) and the walks alone (191
cycles) fit in a CTU period, and the lane sets and count banks are free again
long before they are needed.

The output side does not limit the rate. ``enc_clk`` takes 0.8 words per core
cycle, so the 85 words of a CTU leave in 106 core cycles. The FIFO is written
at most once per cycle, so even the fastest walks (85 cycles) leave a backlog
of about 17 words, inside the 32-word FIFO, and the rest of the FIFO absorbs
short pauses of ``dec_ready``. The walks take at most 191 of every 256 or more
cycles, which leaves at least 65 cycles in which queued tree writes reach the
macros.

The testbench prints ``FIGURE cycles_per_ctu`` on the workload run.

Bank loop timing
~~~~~~~~~~~~~~~~

Each bank reads an entry, compares the key, increments the count, sets the
mask bit and writes the entry back, in one cycle from the macro's read clock
to its write pins. The forwarding of an update still in flight (30-bit
compare, select, 11-bit increment) runs beside it in the same cycle. The
slow corner adds 5% derate on cells and nets and 10% on the macros, whose
Liberty view is a single typical one.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1000
   * - Setup uncertainty
     - -30
   * - Macro read access, 218 ps with 10% derate
     - -240
   * - Macro write setup
     - -50
   * - Left for logic and wires, derated
     - 680
   * - The same without the 5% derate (divided by 1.05)
     - 648

The loop has about 650 ps of cell and wire delay for the compare, the select,
the increment and the wires to the write pins. The loop logic sits between the
facing pin edges of the bank's two macros, so its wires are short. All figures
through a macro rest on the typical-only macro view and are estimates. The
macros' hold time is also 50 ps, so with the 8 ps hold uncertainty a path
into a macro pin must take at least 58 ps from the clock edge at the fast
corner. Short paths there get hold buffers.

At most 35% of the cells may be SLVT.

Port timing
~~~~~~~~~~~

Port budgets in ``func`` mode are taken from the mean clock arrival at the
port registers. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - External delay
     - Left inside the block
   * - ``pix_valid``, ``pix_data``
     - ``core_clk``
     - Input 400 ps
     - 570 ps to the first register, setup included
   * - ``pix_ready``
     - ``core_clk``
     - Output 450 ps
     - 520 ps from the register's clock to the pin
   * - ``dec_valid``, ``dec_data``
     - ``enc_clk``
     - Output 500 ps
     - 720 ps from the register's clock to the pin
   * - ``dec_ready``
     - ``enc_clk``
     - Input 550 ps
     - 670 ps to the first register, setup included
   * - Other ports in ``func``
     - ``core_clk``
     - 500 ps
     - 470 ps
   * - Every port in ``shift``
     - Either
     - 3.0 ns
     - 6.97 ns

The figures left inside are the period less the external delay and the 30 ps
setup uncertainty. Every partition port is registered on both sides of the
boundary, so a partition port has a full cycle less the wire across the
channel.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay is at most 595 ps from ``core_clk`` to any flop, to match
frame fetch and the encoder cluster, and at most 350 ps from a partition's
clock pin to its flops. The top trunk therefore has at least 245 ps to reach
each partition clock pin.

Skew is at most 100 ps across levels and 80 ps inside a partition. If a
partition spends its whole 80 ps, the arrivals at the partition clock pins,
each plus that partition's internal insertion, must agree within 20 ps. The
boundary paths between top and partition registers can see the whole 100 ps,
and their hold fixing at the fast corner is sized for it.

Static IR drop
~~~~~~~~~~~~~~

The drop is at most 3% per rail in total, analyzed at TT (0.70 V), which is
21 mV. The drops of the two levels add, because a partition cell sees the
drop of the top grid at the partition's supply pins plus the drop of the
partition's own grid. The total is divided as 2.0% (14 mV) at the top and
1.0% (7 mV) in each partition. The top takes the larger share because it
carries the current of the whole die from feed points 50 um apart through M9,
M8 and M7, while a partition carries only its own current over short M5 and
M6 straps.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeregfile_64x64``
     - 2 mW
     - 32 (8 per lane)
     - 64 mW
   * - ``fakeram7_64x28``
     - 1 mW
     - 6 (4 in ``u_stats``, 2 at the top)
     - 6 mW

The macros draw 70 mW, 100 mA at 0.70 V. A lane's macro row draws 16 mW
(23 mA) and is the largest fixed load under one partition grid. The logic's
share comes from the power analysis of the final netlist on the workload's
activity.

Cells by function
~~~~~~~~~~~~~~~~~

The counts in this section come from ``make cell-breakdown`` at commit
0182098 (``scripts/cell_breakdown.py``, report ``build/measure/breakdown.txt``).
It read the flow's netlists ``build/LEVEL/1_synth.v``, which were synthesized
from the RTL of commit eed04e0 (unchanged since), the scan stage's databases
``7_scan.odb`` and the routed databases ``final.odb`` built at 699b228, which
were signed off at 699b228 (partitions) and 8cdbc1c (top). Cells exclude the
macros. A function is a module of the RTL with its submodules. In the own
module of ``sca_stats`` the registers are grouped by name, and each logic
cell goes to the group whose registers or ports it feeds.

Synthesis maps every register bit to a ``DFFHQNx1`` and restores its output
with an inverter, because the only rising-edge flop of the kit with a true
output, ``DFFHQx4``, has no scan twin and is kept out of mapping. Where
synthesis cannot fold that inverter into the logic it stays, 4,239 times in
``sca_stats`` and 5,662 times at the top, so a register array takes about two
cells per bit before any multiplexer. At the top the flops and these
inverters alone come to 12,749 cells, more than the first estimate for the
whole top. In ``sca_stats`` they come to 10,546 cells, and the 16 luma units
and the gradients add 18,964 more.

.. list-table:: ``sca_stats``, 41,051 cells
   :header-rows: 1

   * - Function
     - RTL
     - Flops
     - Clock gates
     - Logic
     - Cells
     - Area (um2)
   * - Line buffer
     - ``sca_stats_linebuf`` (4)
     - 1,280
     - 4
     - 1,480
     - 2,764
     - 482.2
   * - Feed-through registers
     - ``fwd_`` registers of ``sca_stats``
     - 521
     - 0
     - 529
     - 1,050
     - 175.4
   * - Capture register
     - ``capture_`` and ``request_`` registers of ``sca_stats``
     - 540
     - 0
     - 545
     - 1,085
     - 181.8
   * - Luma
     - ``sca_stats_luma`` (16)
     - 720
     - 0
     - 10,416
     - 11,136
     - 1,395.7
   * - Gradients and classes
     - ``sca_stats_edge`` (4)
     - 32
     - 0
     - 7,796
     - 7,828
     - 860.9
   * - Block accumulators
     - ``sca_stats_accum`` (4)
     - 604
     - 16
     - 3,372
     - 3,992
     - 507.2
   * - Holding register
     - ``sca_stats_hold``
     - 552
     - 1
     - 1,279
     - 1,832
     - 280.2
   * - Node sums and read selection
     - ``sca_stats_nodes``
     - 1,894
     - 43
     - 8,406
     - 10,343
     - 1,334.3
   * - Beat control, thresholds, feature ports, ``ft_done`` delay
     - rest of ``sca_stats``
     - 164
     - 0
     - 845
     - 1,009
     - 117.6
   * - Macro wrappers
     - ``sca_sp_64x28`` (4)
     - 0
     - 0
     - 12
     - 12
     - 0.9
   * - Total
     -
     - 6,307
     - 64
     - 34,680
     - 41,051
     - 5,336.2

The line buffer holds eight beats of four lumas for each quadrant (1,280
bits). As a shift register it needs no read multiplexer, and 1,280 of its
logic cells are the flops' output inverters. The feed-through repeats the 480
pixel bits, 36 configuration bits and 5 controls of the partition channel from
the east edge, because no top-level wire can cross the partition east to west.
Luma and the gradients are computed for all 16 pixels in every cycle, which
makes them the largest units, with about 650 logic cells of shift-and-add per
pixel for luma. The node sums keep the 21 larger nodes in two sets and select
any of 42 for each walker.

.. list-table:: ``inhassoro_sca`` (partitions as black boxes), 25,989 cells
   :header-rows: 1

   * - Function
     - RTL
     - Flops
     - Clock gates
     - Logic
     - Cells
     - Area (um2)
   * - Skid buffer
     - ``sca_top_skid``
     - 985
     - 2
     - 1,609
     - 2,596
     - 415.7
   * - Feed-through registers
     - ``sca_top_forward``
     - 521
     - 0
     - 526
     - 1,047
     - 175.1
   * - Count banks
     - ``sca_top_counts``
     - 1,696
     - 8
     - 5,276
     - 6,980
     - 931.6
   * - Output FIFO
     - ``sca_top_output_fifo``
     - 1,112
     - 32
     - 3,257
     - 4,401
     - 584.4
   * - Walkers
     - ``sca_top_walker`` (2), with ``sca_top_node_eval`` (3 each)
     - 1,446
     - 0
     - 5,223
     - 6,669
     - 877.2
   * - Tree-write queue
     - ``sca_top_tree_queue``
     - 656
     - 16
     - 1,441
     - 2,113
     - 317.3
   * - Decode and channel registers
     - ``sca_top_decode``
     - 499
     - 0
     - 658
     - 1,157
     - 181.1
   * - Tree macros, reset fill and root copies
     - ``sca_top_tree``
     - 92
     - 0
     - 463
     - 555
     - 66.0
   * - Credits and walk scheduling
     - ``sca_top_credits``, ``sca_top_sets``
     - 65
     - 0
     - 261
     - 326
     - 45.5
   * - Merge
     - ``sca_top_merge``
     - 9
     - 0
     - 108
     - 117
     - 12.2
   * - Resets
     - ``sca_top_reset``
     - 5
     - 0
     - 10
     - 15
     - 2.2
   * - ``ft_done`` register and tie cells
     - rest of ``inhassoro_sca``
     - 1
     - 0
     - 6
     - 7
     - 0.7
   * - Macro wrappers
     - ``sca_sp_64x28`` (2)
     - 0
     - 0
     - 6
     - 6
     - 0.5
   * - Total
     -
     - 7,087
     - 58
     - 18,844
     - 25,989
     - 3,609.6

The top's registers alone come to 7,087 flops. The skid buffer holds two
beats of 490 bits and selects its head. The count banks hold 21 counts of
9 bits for each lane and set (1,512 bits) with the dominant counts, and read
them through a set multiplexer and a 42-way multiplexer for each walker. The
output FIFO holds 32 words of 32 bits in registers and reads them through a
32-way multiplexer on ``enc_clk``. The tree-write queue holds 16 entries of an
address, a 28-bit word and a 4-bit tag.

The lane comes to 23,698 cells and 4,123 flops, close to its first estimate
of 20,000, so its breakdown is left to the report.

Scan
^^^^

The scan stage replaces every flop except the synchronizer stages by the
``SDFH`` of the same drive and flavour. The multiplexer that selects the chain
input is inside the ``SDFH``, so scan adds area but no cells. The scan stage's
database holds exactly the synthesized cells, and stitching removes only the
tie cell of each ``scan_out`` (one in a partition, two at the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Flops swapped
     - Kept plain
     - Cells added
     - Area added (um2)
     - Share of the cell area
   * - ``sca_hash_lane``
     - 4,123
     - 0
     - 0
     - 300.6
     - 9.3%
   * - ``sca_stats``
     - 6,307
     - 0
     - 0
     - 459.8
     - 8.6%
   * - ``inhassoro_sca``
     - 7,053
     - 34 (synchronizers)
     - 0
     - 514.2
     - 14.2%

Each swap adds 0.073 um2. The macro wrappers hold the macro enables off while
``scan_en`` is 1, and their gates are counted with the functions above.

After routing
^^^^^^^^^^^^^

Placement and routing take some synthesized buffers out and add the clock
tree and the hold and repair buffers. The kind of each routed cell is read
from its name in ``final.odb``.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Kept
     - Clock tree
     - Hold buffers
     - Repair buffers
     - Other
     - Routed
   * - ``sca_hash_lane``
     - 23,698
     - 21,676
     - 1,048
     - 2,111
     - 1,926
     - 0
     - 26,761
   * - ``sca_stats``
     - 41,051
     - 38,454
     - 1,445
     - 3,294
     - 2,075
     - 0
     - 45,268
   * - ``inhassoro_sca``
     - 25,989
     - 25,982
     - 2,412
     - 4,861
     - 2,591
     - 12
     - 35,858
   * - Block, four lanes
     - 161,832
     -
     -
     -
     -
     -
     - 188,170

The clock tree counts the clock buffers and the clock gates that the tree
stage copies. The ``cells`` settings of the specification's limits stay at
twice the first estimates (40,000 for a lane, 42,000 for ``sca_stats`` and
24,000 for the top). The size check of sign-off allows up to 1.5 times the
setting, and every level passes it (see *Physical design*, section
"Synthesized size").

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Every partition starts at 48% utilization of its free core, which is the
core less its macros and their 1 um keep-outs, taken with the synthesized
cell area. The free area then holds the scan flops, the clock tree, hold and
repeater buffers, and the cells of the two ECOs next to the logic that they
change. Each ECO may move at most 2% of a partition's cells, about 530 of the
26,761 routed cells of a lane and 900 of the 45,268 of ``u_stats``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Outline (um)
     - Free core (um2)
     - Synthesized cell area (um2)
     - Start
     - Per cell (um2)
     - With scan flops
   * - Lane
     - 119.232 x 81.0
     - 6,777.6
     - 3,226.9
     - 47.6%
     - 0.136
     - 52.0%
   * - ``u_stats``
     - 69.984 x 173.88
     - 11,188.8
     - 5,336.2
     - 47.7%
     - 0.130
     - 51.8%

For comparison, a scan flop (``SDFHx1``) takes 0.365 um2, a full adder
(``FAx1``) 0.204 um2 and a ``NAND2xp5`` 0.058 um2. ``u_stats`` holds 6,307
flops, 5,786 of them before the feed-through, and as scan flops they take
2,299 um2, 40% of its cell area.

The outline follows from the regions. From west to east, the input strip,
``u_stats``, two channels, two lanes and the decision strip take
12.0 + 69.984 + 2 x 11.88 + 2 x 119.232 + 29.472 = 373.68 um. From north to
south, ``u_stats`` is as tall as the two lane rows and the 11.88 um channel
between them (173.88 um), and the two 6.48 um edge channels make 186.84 um,
half the width.

Channels
~~~~~~~~

M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks per um of channel width, 64 in
all. After rails, straps and vias about 47 usable tracks per um are counted
(an estimate), and every channel is planned at no more than 60% of them,
28 wires per um. A 12 um channel therefore carries at most about 336 wires.

.. list-table::
   :header-rows: 1

   * - Channel
     - Carries
     - Wires (estimate)
     - Width at 60%
   * - Between the lane rows
     - Count ports of ``u_lane0`` and ``u_lane2`` (18 each), feature
       ports (37 each) and ``ft_done``, tree writes, flow control
     - 150
     - 5.4 um
   * - North edge
     - Channel entry of ``u_lane1`` (161) with its credit and ready
     - 165
     - 5.9 um
   * - South edge
     - The same for ``u_lane3``
     - 165
     - 5.9 um

The two lane entries together (326 wires) cannot join the channel between the
rows, which would then need about 17 um. This is why they take the edge
channels. Signals between the input strip and the decision strip (tree
writes, credits and busy flags) pass ``u_stats`` in the room left north and
south of it.

ECO readiness
-------------

Two functional ECOs follow netlist freeze, and both the base revision and the
revision with the ECOs are delivered. Dither tolerance changes the lane's key
compare in the forwarding loop and the hash input, about 40 gates per lane,
plus decode at the top. The flat-neighbour edge rule changes the statistics
edge logic, about 100 gates and four flops. The lane's key path and the
statistics edge logic are each kept in one unit so that the changes land
there. New configuration fields use the reserved addresses 0x02 to 0x0F,
which already reach the partitions on their ``cfg_`` ports. Floorplan, pins,
macros, power grid and clock tree stay frozen.

Status of the figures
---------------------

The cell counts, areas and outline on this page are measured, as stated
under `Cells by function`_. The other figures are planned, and those marked as
estimates rest on the macros' typical-only timing view or on the assumptions
stated beside them. The records
in ``runs/`` hold the figures of each run, and later revisions of this page
take them over.

.. toctree::
   :maxdepth: 1

   interface
   lane
   stats
   top
   model
   lane_model
   verification
   physical
   integration
   design_review
