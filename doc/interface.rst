Interface
=========

Inhassoro-SCA takes a valid/ready stream of pixel and configuration beats on
``core_clk`` and returns one 32-bit decision word for each of the 85 quadtree
nodes of every CTU on ``enc_clk``. This page gives everything that is seen at
the ports and in the configuration registers, at the top and at the partition
boundaries. A testbench or a reference model can be written from it alone.

Top-level ports
---------------

Every input is sampled and every output changes on the rising edge of its
clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Analyzer clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - core_clk
     - west
     - Beat valid
   * - ``pix_ready``
     - out
     - 1
     - core_clk
     - west
     - Beat accepted when high with ``pix_valid``; driven by a register
   * - ``pix_data``
     - in
     - 490
     - core_clk
     - west
     - Beat payload and tag (see below)
   * - ``enc_clk``
     - in
     - 1
     -
     - east
     - Encoder clock, 800 MHz, asynchronous to ``core_clk``
   * - ``enc_rst_n``
     - in
     - 1
     - async
     - east
     - Encoder domain reset, active low
   * - ``dec_valid``
     - out
     - 1
     - enc_clk
     - east
     - Decision word valid; driven by a register
   * - ``dec_ready``
     - in
     - 1
     - enc_clk
     - east
     - Encoder takes the word when high with ``dec_valid``
   * - ``dec_data``
     - out
     - 32
     - enc_clk
     - east
     - Decision word; driven by registers
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable
   * - ``scan_in``
     - in
     - 7
     - both
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 7
     - both
     - south
     - Scan chain outputs

Scan chains 0 to 3 are the lanes ``u_lane0`` to ``u_lane3``, chain 4 is
``u_stats``, chain 5 is the top's ``core_clk`` registers and chain 6 the top's
``enc_clk`` registers. In functional mode ``scan_en`` must be 0.

Beat format
-----------

``pix_data[489:480]`` is the tag ``{kind[1:0], first, last, ctu_id[5:0]}``,
with ``kind`` at bits 489:488, ``first`` at 487, ``last`` at 486 and
``ctu_id`` at 485:480.

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Beat
     - Payload
   * - 0
     - Pixel beat
     - Bits 479:0 hold 16 pixels
   * - 1
     - Configuration beat
     - Bits 39:32 are the register address and bits 31:0 the data
   * - 2, 3
     - Reserved
     - The beat is accepted and dropped

Pixel ``p`` (0 to 3) of quadrant ``q`` (0 north-west, 1 north-east,
2 south-west, 3 south-east) occupies bits ``120q+30p+29`` down to ``120q+30p``.
Each pixel is ``{R[9:0], G[9:0], B[9:0]}`` with R in the top bits. ``first``,
``last`` and ``ctu_id`` are read from pixel beats only.

A CTU is exactly 256 pixel beats. Beat ``b`` (0 to 255) carries row ``b/8``
and columns ``4(b mod 8)`` to ``4(b mod 8)+3`` of every quadrant, pixel ``p``
at column ``4(b mod 8)+p``. Beat 0 has ``first`` set and beat 255 has ``last``
set. ``ctu_id`` of beat 0 names the CTU in its decision words. Configuration
beats can arrive anywhere in the stream, between CTUs or inside one.

Framing errors
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Pixel beat with ``first`` while a CTU is open
     - The open CTU is discarded and the beat starts a new CTU
   * - Pixel beat with ``last`` before beat 255
     - The CTU is discarded; later beats without ``first`` are dropped
   * - Beat 255 without ``last``
     - The CTU is discarded; later beats without ``first`` are dropped
   * - Pixel beat without ``first`` while no CTU is open
     - Dropped
   * - Reserved kind
     - Dropped
   * - 17th tree-node write while one CTU is open
     - The CTU is discarded; the 17th and later tree writes of that CTU are
       dropped, the first 16 are applied as usual

A discarded CTU gives no decision words. Its configuration writes still take
effect as described below.

Decision word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:26
     - ``ctu_id``
     - From beat 0 of the CTU
   * - 25:19
     - ``node``
     - Quadtree node, 0 to 84
   * - 18
     - ``palette``
     - Palette coding is worth trying
   * - 17
     - ``block_copy``
     - Intra block copy is worth trying
   * - 16
     - ``transform_skip``
     - Transform skip is worth trying
   * - 15
     - ``count_saturated``
     - The node's color count is incomplete
   * - 14:7
     - ``color_count``
     - Distinct colors in the node (node 0: see below)
   * - 6
     - ``last_of_ctu``
     - Set on the last word of the CTU
   * - 5:0
     - reserved
     - 0

Nodes are numbered in quadtree order. Node 0 is the 64x64 CTU. Node ``1+q`` is
quadrant ``q``. Node ``5+4q+s`` is 16x16 node ``s`` of quadrant ``q``, and node
``21+16q+4s+t`` is 8x8 node ``t`` of that 16x16 node. Within a parent, children
are numbered 0 north-west, 1 north-east, 2 south-west, 3 south-east. In block
coordinates of a quadrant (``bx`` and ``by``, 0 to 3, from the north-west
corner), ``s = 2(by/2) + bx/2`` and ``t = 2(by mod 2) + (bx mod 2)``. The index
``z = 4s + t`` is the block's quadtree index within its quadrant.

Each CTU gives exactly 85 words, one per node. Words of one CTU leave in the
order in which their walks end, so the order within a CTU is free. Words of
two CTUs never interleave, CTUs leave in the order in which they arrived, and
the 85th word of each CTU has ``last_of_ctu`` set.

Color counts
------------

Each lane counts the distinct colors of its quadrant in a hash table. The
outcome is defined by the sequential procedure below, which the hardware
reproduces exactly whatever the stalls. Pixels are taken in beat order, and in
pixel order 0 to 3 within a beat. Every pixel of a lane's beat lies in one 8x8
block, whose quadtree index is ``z``.

Each quadrant's table starts empty at the CTU's first beat. The key of a color
``c`` is ``c XOR seed``. The product ``h = (key * 0x03C207C1) mod 2^30`` gives
the bank ``h[29:28]`` and the home index ``h[27:22]`` (``NUM_BANKS`` = 4). With
``NUM_BANKS`` = 2 the bank is ``h[29]`` and the home index ``h[28:22]``; the
counts are then defined by the same procedure with two banks of 128 entries.
The multiplier is ``1 - 2^6 + 2^11 + 2^17 - 2^22 + 2^26``.

For every pixel, in order, while fewer than all 16 blocks of the quadrant are
saturated:

1. Probe the bank at the home index and the next four indices (modulo the bank
   size), in order, and stop at the first entry that holds the key or is
   empty.
2. If an entry holds the key, or a parked color equals the key, add one to its
   pixel count and set bit ``z`` of its block mask.
3. Otherwise the color is new. If 128 colors are already stored (in the table
   or parked), mark block ``z`` saturated. Else, if the probe stopped at an
   empty entry, store the color there with count 1 and mask bit ``z``. Else,
   if fewer than seven colors are parked, park it with count 1 and mask bit
   ``z``. Else mark block ``z`` saturated.

Once all 16 blocks are saturated, later pixels of the quadrant change nothing,
later pixels of the same beat included. Note that a merged update of equal
colors in one beat must not count the pixels that follow the saturating one.

At the end of the CTU the quadrant gives these figures:

.. list-table::
   :header-rows: 1

   * - Node
     - ``color_count``
     - ``count_saturated``
   * - 8x8 block ``z``
     - Stored colors with mask bit ``z``
     - Block ``z`` saturated
   * - 16x16 node ``s``
     - Stored colors with any of mask bits ``4s`` to ``4s+3``
     - Any of those blocks saturated
   * - 32x32 quadrant
     - All stored colors (at most 128)
     - Any block saturated

Stored colors are those in the table and those parked. Node 0 takes the sum
of the four quadrant counts, limited to 255, and is saturated when any
quadrant is. This count is an upper bound, because one color can appear in
several quadrants.

The dominant count of a quadrant is the largest pixel count of a stored
color, 0 to 1024. Node 0 takes the largest of the four.

Block features
--------------

The statistics partition computes luma, gradients and edge runs for every
pixel, in the same raster order.

- Luma: ``Y = (54 R + 183 G + 19 B + 128) >> 8``, 0 to 1023.
- Horizontal difference ``gh = |Y(x,y) - Y(x-1,y)|``, 0 at ``x = 0``;
  vertical difference ``gv = |Y(x,y) - Y(x,y-1)|``, 0 at ``y = 0``. Both are
  taken within the quadrant, in its own coordinates. The gradient is
  ``g = max(gh, gv)``.
- A pixel is sharp when ``g > sharp_threshold`` and flat when
  ``g <= flat_threshold``.
- A run is a sequence of sharp pixels along one row inside one 8x8 block. The
  longest run of a block is 0 to 8.

The feature word of an 8x8 block is ``{mean[9:0], sharp[6:0], flat[6:0],
run[3:0]}`` (28 bits, mean at bits 27:18). ``mean`` is the block's luma sum
shifted right by 6, ``sharp`` and ``flat`` are its counts of sharp and flat
pixels (0 to 64), and ``run`` is its longest run. A larger node sums the luma,
sharp and flat counts of its pixels and shifts them right by 8, 10 or 12
(mean) and by 2, 4 or 6 (counts) for 16x16, 32x32 and 64x64, and takes the
longest run of its blocks.

Decision tree
-------------

Each node of a CTU is decided by walking the threshold tree. A tree node is a
28-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 27:25
     - ``feature``
     - Feature compared at this node (table below)
   * - 24:14
     - ``threshold``
     - Unsigned, 11 bits
   * - 13:7
     - ``low``
     - Child taken when the feature is at most the threshold
   * - 6:0
     - ``high``
     - Child taken otherwise

A child field with bit 6 set is a leaf whose bits 2:0 are ``{palette,
block_copy, transform_skip}``. With bit 6 clear, bits 5:0 name the next tree
node. The walk starts at tree node 0 and evaluates at most six tree nodes. If
the sixth still selects a tree node, the decision is all three enables 0.

.. list-table::
   :header-rows: 1

   * - ``feature``
     - Value (zero-extended to 11 bits)
   * - 0
     - ``color_count`` of the node
   * - 1
     - ``count_saturated`` of the node
   * - 2
     - ``mean`` luma of the node
   * - 3
     - ``sharp`` count of the node
   * - 4
     - ``flat`` count of the node
   * - 5
     - ``run`` of the node
   * - 6
     - Dominant count of the node's quadrant (node 0: of the CTU)
   * - 7
     - Node level: 0 for 64x64, 1 for 32x32, 2 for 16x16, 3 for 8x8

After reset every tree node holds ``0x1FFE040``: feature 0, threshold 2047,
both children leaves with all enables 0.

Configuration registers
-----------------------

A configuration beat writes one register. A write takes effect at the first
CTU whose first beat follows it in the stream. Writes to addresses not listed
are accepted and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``HASH_SEED``
     - 29:0
     - 0
     - XORed into every color key
   * - 0x01
     - ``EDGE_THRESHOLD``
     - 9:0 sharp, 25:16 flat
     - sharp 64, flat 4
     - Gradient thresholds
   * - 0x40 to 0x7F
     - ``TREE_NODE[n]``
     - 27:0
     - ``0x1FFE040``
     - Tree node ``n = address - 0x40``

Addresses 0x02 to 0x0F are reserved for the partitions and are carried to
them like 0x00 and 0x01. The ECO revision uses 0x02 and 0x03 (see "ECO
revision").

At most 16 tree-node writes may arrive while one CTU is open. Tree writes wait
in a 16-entry queue and are applied once the walks of every CTU that started
before them have ended. When a tree write arrives and the queue is full,
``pix_ready`` falls within two cycles (the skid buffer can take one more
beat) and stays low until a queued write has been applied. This can happen
inside a CTU too, and never deadlocks, because the writes of the open CTU
number at most 16 and older writes wait only for older walks.

Resets
------

Each reset pin must stay low for at least 8 cycles of both clocks. Assertion
and release are both synchronized in every domain that the reset reaches, so
the logic enters and leaves reset on clock edges, two to four cycles after
the pin changes. Both clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n`` low
     - All core logic, the partitions and both sides of the output FIFO are
       reset. ``dec_valid`` falls and words not yet taken are lost.
       ``pix_ready`` is 0 during reset and until the lanes have cleared their
       tables and the tree holds its reset value, about 70 cycles after
       release. Configuration registers return to their reset values.
   * - ``enc_rst_n`` low
     - Both sides of the output FIFO and the ``dec_`` registers are reset and
       ``dec_valid`` is 0. Every CTU whose last beat is accepted after
       ``enc_rst_n`` rises leaves whole. A CTU that has not wholly left when
       ``enc_rst_n`` falls, or whose last beat is accepted while it is low,
       may be lost, and a CTU whose words had begun to leave never continues
       after the reset. Pixel input continues.

The FIFO's write side (``core_clk``) is the master of its reset. It enters
reset on a core reset, or on an encoder reset synchronized into
``core_clk``, and stays there until it sees the read side in reset. The read
side (``enc_clk``) is in reset while its own reset is asserted or while it
sees the write side in reset. After leaving reset, the write side waits until
it sees the read side out of reset before it moves its pointer. So both
pointers are 0 before either moves, and no pointer changes while the other
side could sample it torn.

Throughput and latency
----------------------

The desktop-capture workload, the reference model's ``workload`` case
(*Reference model and test cases*, section "Cases"), must average at most 400
cycles per CTU. The latency from the acceptance of a CTU's last beat to the
write of its last decision word into the output FIFO is at most 340 core
cycles without stalls. Stalls at the block's ports, gaps in ``pix_valid`` and
``dec_ready`` low, are outside the bound. Stalls that the block makes itself,
such as probing, bank conflicts and a full tree-write queue, are inside it.
The bound therefore holds for the worst CTU of any input stream with
``dec_ready`` held high. With ``dec_ready`` held high, the last word of a CTU
is taken at ``dec_`` at most 28 core cycles after that write, because the
FIFO holds at most about 17 words more than it has sent when the walks are
fastest, sends 0.8 words a core cycle and adds about 6 cycles of crossing.

When, in every quadrant of a CTU, each beat up to the 255th has been one
color, the quadrant holds at most two colors and the second of them first
came before beat 224, and no configuration or reserved beat came inside the
CTU, the 256th beat is taken without a wait. Such a CTU takes 256 cycles at
the input when its two colors do not share a bank and home index. When they
do, each lane's second color collides once or twice before its bank
remembers it, and since the top sends to all four lanes together, these
stalls add up to about ten cycles per CTU. Otherwise ``pix_ready`` stays
low before the 256th beat until the lanes have decided every color of the
beats before it, and a CTU without lane stalls takes 256 cycles at the input
plus about 14 cycles of this wait. This is the case for a CTU whose beats
hold several colors, even in distinct banks. Either way the latency starts
with only that beat's colors left to probe in the lanes.

Partition boundaries
--------------------

Every partition port but ``scan_en`` is registered on both sides. All ports
are on ``core_clk``. ``rst_n`` is a synchronous active-low reset from a
register in the top, released in the same cycle at the pins of all five
partitions. A partition may register it once more inside, so its logic can
leave reset one cycle later; the top waits for ``in_ready`` and about 70
cycles in any case. ``scan_en`` is static in each mode and reaches the clock
gates and macro enables unregistered.

Partition channel
~~~~~~~~~~~~~~~~~

The top sends each accepted pixel beat, configuration write for addresses
0x00 to 0x0F, and CTU abort as one entry of the partition channel, at most one
per cycle, in stream order. ``u_stats`` takes the channel on its ``in_`` and
``cfg_`` ports and repeats it, two register stages later, on its ``fwd_``
ports, which feed the lanes.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``in_valid``
     - 1
     - A pixel beat or an abort
   * - ``in_first``
     - 1
     - Beat 0 of a CTU
   * - ``in_last``
     - 1
     - Last entry of the CTU
   * - ``in_abort``
     - 1
     - Ends the open CTU without pixels (with ``in_last``)
   * - ``in_data``
     - 480 (stats), 120 (lane)
     - Pixels; a lane takes quadrant ``q``'s bits ``120q+119:120q``
   * - ``cfg_valid``
     - 1
     - A configuration write; never in the same cycle as ``in_valid``
   * - ``cfg_addr``
     - 4
     - Register address bits 3:0
   * - ``cfg_data``
     - 32
     - Register data

Every CTU seen by a partition starts with an ``in_first`` beat and ends with
an ``in_last`` entry. The top sends ``in_last`` on beat 255, on a pixel beat
with ``last``, and as an abort entry (``in_valid``, ``in_abort`` and
``in_last``) before a ``first`` beat that arrives while a CTU is open. The
partitions end every CTU in the same way and the top discards the results of
the ones in error. Partitions apply ``cfg_`` writes at their next
``in_first`` beat. Each partition keeps two sets of tables, used in turn: the
first CTU after reset uses set 0.

Color-hash lane (``sca_hash_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - Scan
   * - ``in_*``, ``cfg_*``
     - in
     -
     - Partition channel, 120 pixel bits
   * - ``in_ready``
     - out
     - 1
     - High once the tables are cleared after reset
   * - ``in_credit``
     - out
     - 1
     - One pulse for each channel entry that leaves the input FIFO
   * - ``in_idle``
     - out
     - 1
     - High while every pixel and abort entry taken is decided, one cycle
       late
   * - ``cnt_valid``
     - out
     - 1
     - A count word
   * - ``cnt_index``
     - out
     - 5
     - 0 to 15: 8x8 block ``z``; 16 to 19: 16x16 node ``s``; 20: the
       quadrant; 21: the dominant count
   * - ``cnt_value``
     - out
     - 11
     - Color count (0 to 128) or dominant count (0 to 1024)
   * - ``cnt_sat``
     - out
     - 1
     - ``count_saturated`` of the node (0 for index 21)

The input FIFO holds 8 entries. The top holds 8 credits per lane and sends an
entry only when every lane has a credit. It takes the 256th beat of a CTU at
``pix_`` only while it holds all credits of every lane and every lane's
``in_idle`` is high, unless every quadrant of the CTU so far holds at most
two colors in beats of one color (section "Throughput and latency"). After the last entry of a CTU, the
lane gives 22 count words in index order, one per cycle at most, with no
back-pressure (after an abort too, with the counts of the pixels received).

Statistics partition (``sca_stats``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - Scan
   * - ``in_*``, ``cfg_*``
     - in
     -
     - Partition channel, 480 pixel bits
   * - ``fwd_valid``, ``fwd_first``, ``fwd_last``, ``fwd_abort``,
       ``fwd_data``, ``fwd_cfg_valid``, ``fwd_cfg_addr``, ``fwd_cfg_data``
     - out
     -
     - The channel, two cycles later
   * - ``ft_done``
     - out
     - 1
     - One pulse when the features of a CTU are complete, also for a CTU
       that ended with an abort (its set is used and its words are partial)
   * - ``ft0_valid``, ``ft1_valid``
     - in
     - 1
     - Feature request from walker 0 or 1
   * - ``ft0_node``, ``ft1_node``
     - in
     - 7
     - Node number, 0 to 84
   * - ``ft0_set``, ``ft1_set``
     - in
     - 1
     - Feature set to read
   * - ``ft0_data``, ``ft1_data``
     - out
     - 28
     - Feature word, at the pins in cycle ``r+3`` for a request at the
       pins in cycle ``r``

``u_stats`` never stalls. The top withholds a ``first`` beat whose set is still
being read by the walkers, and so the lanes' count words and ``ft_done`` never
meet a busy set.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Equal colors in one beat
     - Merged into one update with their pixel count
   * - Colors of one beat in one bank
     - Taken in pixel order, one per cycle
   * - A color still being written when the next read of its entry comes
     - The write is forwarded to the read in the next cycle; counts are exact
   * - New colors near the 128-color limit or the parking limit
     - Decided in pixel order, as in the procedure above
   * - Pixel beat for a set that the scan or the walkers still read
     - The beat waits (``pix_ready`` low or lane input stalled); nothing is
       overwritten
   * - Tree write against a walk of an older CTU
     - The write waits in the queue until that walk has ended
   * - Two walkers finishing in one cycle
     - Walker 0 writes first; the order within a CTU is free
   * - Feature reads from both walkers in one cycle
     - Each walker has its own copy of the features

ECO revision
------------

This section applies to the ECO revision only. It adds dither tolerance to the
color-hash lanes and the flat-neighbour edge rule to the statistics
partition. In the base revision, addresses 0x02 and 0x03 are reserved
partition addresses, and writes to them are carried to the partitions and
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Reset
     - Description
   * - 0x02
     - ``DITHER_TOLERANCE``
     - 0
     - ``enable``
     - 0
     - Colors that differ only in bits 1:0 of each component count as one
   * - 0x03
     - ``EDGE_RULE``
     - 9:0
     - ``neighbour``
     - 0
     - Neighbour threshold
   * - 0x03
     - ``EDGE_RULE``
     - 16
     - ``enable``
     - 0
     - Flat-neighbour edge rule on

The other bits are ignored. Both registers are written, staged and applied
like the other configuration registers, so a write takes effect at the first
CTU whose first beat follows it in the stream, and a core reset returns both
to 0. A write inside a CTU therefore leaves that CTU as it was. With
``DITHER_TOLERANCE`` at 0 the color counts are exactly those of the base
revision. With ``EDGE_RULE.enable`` at 0 the features are exactly those of the
base revision, whatever ``neighbour`` holds.

Dither tolerance
~~~~~~~~~~~~~~~~

With ``enable`` set, each lane clears bits 1:0 of the R, G and B components
of every color before it forms the key, so the key of a color ``c`` is
``(c AND 0x3FCFF3FC) XOR seed``. Note that the mask is applied before the
seed, so the low bits of ``HASH_SEED`` still enter every key. The procedure
of "Color counts" then runs unchanged on these keys. Colors that differ only
in the cleared bits are one stored color with one pixel count and one block
mask, they merge when they meet in one beat, and the dominant count is taken
over the merged pixel counts. A color that differs in bit 2 or above of any
component is still a color of its own. The statistics partition computes its
features from the colors as received.

Flat-neighbour edge rule
~~~~~~~~~~~~~~~~~~~~~~~~

A row segment is the eight pixels of one row of one 8x8 block, from
``x = 8k`` to ``x = 8k + 7``. With ``enable`` set, a pixel that is sharp by
the definition in "Block features" counts as sharp only when its left
neighbour ``(x-1, y)`` and its right neighbour ``(x+1, y)`` are both flat
within ``neighbour``. A neighbour is flat within the threshold when its own
``gh`` and ``gv`` are both at most ``neighbour``. A neighbour outside the
pixel's row segment, left of ``x = 8k`` or right of ``x = 8k + 7``, counts as
flat.

A pixel that fails the rule is not sharp for the ``sharp`` count and for
runs. Its luma and its flat class are unchanged, and ``sharp_threshold`` and
``flat_threshold`` keep their meaning.

The rule keeps the pixels of a vertical edge between two flat areas and
drops sharp pixels in texture and noise. It also drops a pixel on a
horizontal edge, because its left and right neighbours lie on the same edge,
unless ``neighbour`` is at least their vertical difference. Two adjacent
pixels can both count only when each is flat within ``neighbour`` as well as
sharp, so runs longer than 1 need ``neighbour`` above ``sharp_threshold``.
