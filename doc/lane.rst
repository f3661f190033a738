Color-hash lane
===============

The color-hash lane (``sca_hash_lane``) counts the distinct colors of one
32x32 quadrant of every CTU. It takes the four pixels of its quadrant per beat,
merges identical colors, hashes each distinct color into one of its banks and
updates a table entry per color in a read-update-write loop. At the end of the
CTU it scans the table and sends 22 count words. Its ports and the counts it
must produce are specified on the Interface page, sections "Color counts" and
"Color-hash lane". This page describes how the lane reaches exactly those
counts at one beat per cycle, and what you should know to verify or change it.

The lane runs on ``core_clk`` at 1.0 GHz. Every port is registered inside the
lane, ``rst_n`` included, and ``scan_out`` is tied to 0 until the flow stitches
the chain.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``sca_hash_lane``
     - Boundary registers, FIFO push, output registers
   * - ``sca_lane_input``
     - Input FIFO, 8 entries of 124 bits
   * - ``sca_lane_merge``
     - Seed staging, beat numbering, merge of equal colors, key register
   * - ``sca_lane_hash``
     - Hash product, four adders
   * - ``sca_lane_issue``
     - Beat queue, remembered probes, group formation, bank crossbar,
       replay, issue register
   * - ``sca_lane_update``
     - Update register, decisions, write register, forwarding, counters,
       parked colors
   * - ``sca_lane_tables``
     - Eight ``sca_rf_64x64`` macros and their port multiplexers
   * - ``sca_lane_scan``
     - Table clear after reset, scan, accumulators, count words

Pipeline
--------

The table below follows one pixel beat that reaches the lane ports in cycle 0,
with no stall. A beat whose colors fall into distinct banks is one group. Each
stage holds one beat or one group.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Ports
     - The channel is captured in the boundary registers
   * - 1
     - FIFO
     - The entry is written to the FIFO, or passes through it when the FIFO is
       empty and the merge stage is free. The pop sets ``in_credit`` for
       cycle 2
   * - 2
     - Merge
     - Six 30-bit compares, first-occurrence order, pixel counts 1 to 4,
       ``key = color XOR seed``, block index ``z``
   * - 3
     - Hash
     - Bank and index from the product; the beat is written to the beat queue
   * - 4
     - Issue
     - The next group of the oldest beat is formed, each color starts at its
       remembered probe, and the group is crossed to the banks
   * - 5
     - Read
     - The issue register drives the read ports of the active set
   * - 6
     - Update
     - Read data (or a forwarded entry) is compared, the group is decided
       and the new entries are loaded into the write register
   * - 7
     - Write
     - The write register drives the write ports of the active set

A configuration entry leaves the FIFO in stream order like a beat. Address 0
loads the staged seed, other addresses are dropped after their credit. The
staged seed becomes the active seed when the next ``in_first`` beat leaves the
FIFO, so the first beat of a CTU is already keyed with it.

The block index of a beat follows from its number ``b`` within the CTU
(``z = {b[7], b[2], b[6], b[1]}``), counted from the ``in_first`` beat. An
abort entry passes through the pipeline as a beat without colors.

Entry format
------------

Every macro entry is one color. An entry with bit 57 clear is empty, whatever
the other bits hold.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 29:0
     - Key (color XOR seed)
   * - 40:30
     - Pixel count, 1 to 1024
   * - 56:41
     - Block mask, bit ``z`` for each 8x8 block that holds the color
   * - 57
     - Valid
   * - 63:58
     - Spare, written 0

Hash and banks
--------------

The product ``key * 0x03C207C1 mod 2^30`` is built from four adders over the
fundamentals 31, 63457 and 2^26+1:

.. code-block:: text

   t1 = (key << 5) - key           31 key
   t2 = (t1 << 11) - t1            63457 key
   t3 = (key << 26) + key          (2^26 + 1) key
   h  = t3 - (t2 << 6)             0x03C207C1 key

The adder graph is that of "Solving the Multiple Constant Multiplication
Problem with Constraint Programming", section "CP Model": odd fundamentals,
each adder takes two earlier ones with a shift. The canonical signed-digit
form of the constant has six digits and needs five adders. Its word length of
26 bits lies above the instances in section "Results" of the same paper, so
the minimum was checked by an exhaustive search over graphs of up to three
adders, which finds none. The graph has a depth of three adders.

With ``NUM_BANKS`` = 4 each bank owns one macro of each set, with bank
``h[29:28]`` and index ``h[27:22]``. With ``NUM_BANKS`` = 2 each bank owns two
macros of each set, with bank ``h[29]`` and a 7-bit index ``h[28:22]``. Index
bit 6 selects the macro and bits 5:0 address it. The second setting halves
the distinct-color rate for the same macros and removes about half of the
crossbar.

Groups and the bank crossbar
----------------------------

A group is taken from one beat only: the next colors of the oldest beat in
first-occurrence order, up to the first color whose bank is already in the
group. The crossbar sends each color of the group to its bank. Colors of one
beat that share a bank therefore go in pixel order over successive cycles, and
a beat takes one cycle per group. All colors of a group share one block
index. Only a detached group (see below) holds colors of two beats, and then
of one block.

The beat queue holds four beats. A beat stays in the queue until its last
group has been decided, because a replay can return to it. Detached colors
carry their own data and do not hold their beat.

Remembered probes
~~~~~~~~~~~~~~~~~

Each bank remembers the last color that it found or stored at probe 1, 2 or
3, with that probe and the set of its CTU. A color that matches it when its
group is formed, in the same set, is issued at that probe and at its home
index plus the probe. This is exact because table entries are never freed or
moved within a CTU: the entries before the remembered one hold other keys for
the rest of the CTU, so the probe sequence of the color would pass them and
stop at the same entry. A color that starts at a remembered
probe always hits there. Probe 4 is never remembered, so that a color at
probe 4 is still the oldest of its group.

The remembered colors are cleared one cycle after the flip. Until then only
groups of the next CTU are formed, and they carry the other set.

Read-update-write loop
----------------------

Each bank reads its entry in cycle k (the macro samples the address at the end
of k), compares and decides it in cycle k+1, and writes the new entry at the
end of k+2 from the write register. The read data path therefore ends at
flops: the decisions, the write register, the counters, the replay into the
issue register and the write enables of the parked colors. The clock gates
of the parked colors open on a condition known from registers alone, every
color that could park or add there, because the decision comes too late for
a gate's enable. The write pins see only register outputs. A probe step still takes two cycles, because
the next index of a colliding color is known only after its compare.

Forwarding
~~~~~~~~~~

The macro returns the old entry when it is read and written at the same edge,
and an entry is written two edges after the read that fetched it. A read can
therefore miss the entries decided in the two cycles before its own compare.
Each bank has two forwarding registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Selected when
   * - Write register
     - The entry decided in the cycle before, written at the end of this
       cycle
     - Same set and index as the group decided in the cycle before, and that
       group wrote the bank
   * - Older entry
     - The entry decided two cycles before, written at the edge that
       sampled this read
     - Same set and index as that write

The write register wins when both match, because it is newer. Both address
matches are computed one cycle ahead, from the issue register against the
update and write registers, so each select is a register output. Back-to-back
hits on one entry never stall. Writes three or more cycles old are already in
the macro.

Decisions
~~~~~~~~~

The update stage decides every color of a group in the same cycle, with these
outcomes:

.. list-table::
   :header-rows: 1

   * - Entry read
     - Outcome
   * - Key matches a parked color
     - Add the pixel count to the parked color and set mask bit ``z``
   * - Valid, same key
     - Add the pixel count and set mask bit ``z``
   * - Empty
     - New color: stored if fewer than 128 colors are stored, else block
       ``z`` is saturated
   * - Valid, other key, probe 0 to 3
     - Collision: the color probes the next index (see below)
   * - Valid, other key, probe 4
     - New color without a slot: parked if fewer than 128 colors are stored
       and fewer than seven are parked, else block ``z`` is saturated

The parked compare runs in parallel with the macro read from registers. A
parked color can never sit in the table, because table entries are never
freed within a CTU, so a parked match is final.

The colors of a group couple only through the collision of an older color,
because the issue stage keeps the other couplings out of a group:

- A group of more than one color is formed only while at least 12 places are
  free (``stored`` below 116) or none is (``stored`` = 128). Two groups are in
  flight ahead of a new one, so every new color of the group finds room or
  every one finds none, and the 128-color test reads ``stored`` alone. From
  116 to 127 stored colors every group holds one color.
- A group that could complete the last free block is issued one pixel per
  group (see below), so it holds one color.
- Only the oldest color of a group can be at probe 4, so at most one color
  parks per cycle and the seven-parked test reads the parked count directly.

A color therefore takes effect unless an older color of its group collides.
The testbench checks the first two rules on every multi-color group.

Replay
~~~~~~

When a color meets an entry that holds another key, it and every younger color
must see the table as it is after the color is resolved. Until the table is
full the lane does this by replay, and never lets a younger color overtake:

1. In the update cycle the colliding color and the younger colors of its group
   are not written. The group read in the same cycle is squashed in its update
   cycle.
2. In the next cycle the issue register is loaded with the colliding color at
   index + 1 (modulo the bank size) and the younger colors of its group,
   taken straight from the update register.
3. Group formation then continues after that group.

A collision thus costs two cycles and never reorders colors, so every read
sees all older writes (in the macro or a forwarding register), and the
counters, the parked colors and the saturation state are always those of the
sequential procedure at that color. Only one color can need an overflow slot
per cycle. The seven parked colors live in the overflow buffer, and the eighth
place of the buffer is the probing color itself, which is held in the issue
and update registers while it probes.

Detached colors
~~~~~~~~~~~~~~~

Once 128 colors are stored, no color can take a place or park. Every later
color either adds to a stored or parked color or saturates its block, and
these outcomes commute: the counts, masks and saturated blocks come out the
same in any order. The only remaining coupling is the end of the quadrant,
because the pixels after the one that saturates the 16th block must not
count. In this state the update stage decides relaxed:

- Every color that does not collide takes effect, whatever the older colors
  of its group do.
- The colliding colors are loaded into the issue register as a detached
  group, at their next index, and probe on alone.
- The group behind is not squashed, and group formation does not go back. A
  collision costs the one issue cycle of the detached group.

A normal group is decided relaxed only when all of these hold:

.. list-table::
   :header-rows: 1

   * - Condition
     - Reason
   * - ``stored`` = 128
     - No color competes for a place
   * - The saturated blocks, the block of the update group and the block of
       the issue group leave a block free
     - No color in flight can complete the quadrant, so none of them can
       follow the completing pixel
   * - Neither the update group nor the issue group ends the CTU
     - The set must not flip while a color of the CTU still probes

The next colors of the beat being formed join the detached group in the same
issue cycle when they belong to its block, use none of the banks of the group
that it came from, and do not end the CTU. They are decided relaxed with it,
so they add no block to the colors in flight.

A detached group is always decided relaxed. While a detached group is in the
issue or update stage, a new group is formed only when the saturated blocks
and the blocks of the new group and of both stages leave a block free, and the
group that ends the CTU is held back. Every color not yet decided is then in
one of those stages, so no order of their decisions can reach the completing
pixel, and the set never flips under a detached color. A detached group ends
a beat only through colors merged into it, which come in formation order, so
beats still retire in order. Its colliding colors carry their own key, count,
index and block, so the beat queue does not keep their beat. Reordered reads and writes of one entry stay exact through the
forwarding registers, which give every read all decisions made before it.

Last free block
~~~~~~~~~~~~~~~

Merging equal colors of a beat is exact except in one case. When a new color
saturates the last free block in the middle of a beat, the repeats of older
colors after that pixel must not count, but a merged count includes them. A
beat is therefore issued one pixel per group whenever it could saturate the
last free block, that is when the saturated blocks together with its own block
and the blocks of the two groups in flight cover all 16. This test can only
turn false later, never true, and the beat queue keeps the mode for the rest of
the beat. It costs up to four cycles per beat, but only in the few beats of a
CTU where 15 blocks are already saturated.

Once all 16 blocks are saturated, the issue stage drops the remaining colors
of the CTU without reading the table, at one beat per cycle.

Overflow buffer
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Description
   * - Parked key
     - 7 x 30
     - Key of each parked color
   * - Parked count
     - 7 x 11
     - Pixel count
   * - Parked mask
     - 7 x 16
     - Block mask
   * - Parked valid
     - 7
     - Cleared when the set flips
   * - Stored colors
     - 8
     - Colors in the table or parked, 0 to 128
   * - Parked colors
     - 3
     - 0 to 7
   * - Saturated blocks
     - 16
     - Bit ``z`` for each saturated block

The key and count of a new parked color are taken from the one color of the
update register at probe 4, and an entry adds when it is valid and loads when
it is not. Only the clock gate enables of the entries wait for the decision.

Scan and clear
--------------

The CTU ends when the group that holds the last color of its ``in_last``
entry is decided. At that edge the set flips: the counters and the parked valid
bits are cleared for the next CTU, the saturated blocks and the parked valid
bits are copied to the scan, and the next CTU starts in the other set. The
last write of the CTU reaches its set one cycle later, before the scan reads
entry 0. The scan then runs for 90 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - 0, 1
     - Take the parked colors, four and three, into the entry registers
   * - 1 to 64
     - Read entry ``step - 1`` of all four macros of the finished set and
       write it back empty at the same edge
   * - 2 to 65
     - Take the four entries read in the step before into the entry
       registers
   * - 1 to 66
     - Count the entry registers per node and take their largest pixel
       count, into the step registers
   * - 2 to 67
     - Add the step registers to the accumulators, which are cleared in
       step 0
   * - 68 to 89
     - Send count words 0 to 21, one per cycle

The parked contents are read after the flip without a copy. This is safe
because no color of the next CTU can park or match a parked color within two
cycles of the flip: its parked valid bits are clear and a color needs four
collisions before it can park.

Each step adds, for each of the four entries, one to the count of every block
in its mask, one to each 16x16 node that shares a mask bit, one to the
quadrant, and keeps the largest pixel count. The macro read data stops at the
entry registers, and the largest of the four counts is taken as a tree of two
levels before it meets the accumulated maximum. The count words leave through
the output registers one cycle later.

The next CTU is not slowed by the scan, but its end waits until the scan and
the count words of the CTU before it are done. The issue stage then holds the
group that would end it, and the stall reaches the input through the beat
queue and the FIFO credits. With no stall, count word 0 leaves about 77 cycles
and word 21 about 98 cycles after the last entry reaches the lane.

Idle report
-----------

``in_idle`` tells the top that the lane holds no undecided colors. The lane
counts the pixel and abort entries that enter its FIFO and the beats that
retire from the beat queue. Every beat retires in the update stage, at most
one per cycle: an abort entry and a beat dropped once all blocks are
saturated pass the issue and update stages as a group without colors.
``in_idle`` is high when the count is 0 and the issue and update registers
hold no group, which covers detached colors whose beat has retired. The retire signal comes from the read data compare, so it
is registered before it counts, and ``in_idle`` rises one cycle late. The
count needs four bits: the top's 8 credits cover the boundary register and
the FIFO, and the merge stage, the key register and the beat queue hold six
more.

The top takes the last beat of a CTU only while every lane reports
``in_idle`` and all credits are home, unless every lane's pixels of the CTU
so far are at most two colors in beats of one color (*Top level*, section
"Input and decode"). The latency of a CTU then holds the colors of that one
beat, at most four colors that each read five entries, or about 36 cycles.
A lane with one or two colors stores the first at probe 0 and the second at
probe 0 or at a remembered probe 1, and finds each in one read and one group
per beat, so the beats that it still holds when the last beat is taken
decide before that beat reaches its issue stage.

Reset
-----

The macros keep their contents through reset. After ``rst_n`` is released, the
lane writes every entry of both sets empty, one address per cycle on all eight
write ports, and raises ``in_ready`` 66 cycles after it first samples
``rst_n`` high. Set 0 holds the first CTU after reset. Data registers without
reset (FIFO, queue, parked and remembered colors, forwarding entries, scan
pipeline, accumulators) are never read before they are written, or only under
a valid bit that has a reset.

Clock gates
-----------

Register groups that load together sit behind ``sca_clock_gate``, 22 in all.
The test enable of every gate is ``scan_en``. Macro read and write enables are
forced off while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - FIFO entries
     - 8
     - Write of the entry
   * - Beat register
     - 1
     - Pop of a beat
   * - Key register
     - 1
     - Beat moves to the hash stage
   * - Beat queue entries
     - 4
     - Push into the entry
   * - Parked colors
     - 7
     - Park or parked match on the entry
   * - Scan accumulators
     - 1
     - Scan step 0 and steps 2 to 67

Throughput
----------

A beat costs one cycle per group. Until the table is full each collision costs
two more cycles, and after that one cycle for each detached group that no
colors join. Colors found at probe 1 to 3 are looked up at that
probe the next time, while they are remembered. A CTU of one color in every
quadrant takes 256 cycles at the input. A CTU with one or two colors per beat
in distinct banks takes 256 cycles in the lane, and at the input too when
each of its quadrants holds at most two colors in beats of one color;
otherwise the last beat waits at the top (*Top level*,
section "Input and decode"). Random colors
need about two groups per beat, and in a table that holds 128 colors a lookup
probes several entries, so photographic quadrants take several times longer
until all their blocks are saturated. Use ``NUM_BANKS`` = 4 where the
workload has many distinct colors per beat.

The table gives the cycles per CTU of the desktop-capture workload by its
content, measured between the last count words of successive CTUs (the
slowest lane) in the bench run ``workload`` at commit 3a07709, with
``NUM_BANKS`` = 2 in a copy of the RTL and the cases written for two banks.

.. list-table::
   :header-rows: 1

   * - Content
     - CTUs
     - 4 banks
     - 2 banks
   * - Flat
     - 4
     - 270 to 273
     - 270 to 273
   * - Text
     - 12
     - 270 to 417
     - 387 to 503
   * - Interface
     - 11
     - 300 to 404
     - 347 to 420
   * - Gradient
     - 4
     - 270 to 889
     - 270 to 1159
   * - Photographic
     - 8
     - 1102 to 1176
     - 1350 to 1445
   * - Mean of the run
     - 39
     - 538
     - 641

The table was measured before the top took the last beat of some CTUs
without the wait, and has not been measured again. In the bench runs of the
run record *Two-color release of the last beat*, the ``flat`` and
``bank_split`` runs, whose CTUs are one or two colors a quadrant in beats of
one color, take 256 cycles per CTU with either bank setting (``NUM_BANKS`` =
2 in a scratch copy of the RTL), and the ``workload`` run takes 539 cycles
per CTU with four banks and 642 with two, as before the two-color release.

Below 128 stored colors every collision still stops the whole lane for two
cycles, and colors in one bank of a beat still take a group each. That is
what limits gradients, palettes and text.

Streamed issue
--------------

This section is the plan for a new issue stage, planned because of the
throughput and latency misses of the grouped stage (525 cycles per CTU on the
workload, 363 cycles of latency in ``collide``, sign-off run of the top at
8cdbc1c). The RTL of this revision issues groups as the sections above
describe. The plan was built as RTL (commit fad9e5f) and reached 387 cycles
per CTU and 352 cycles of latency on the bench, but it does not route inside
the lane's frozen outline, so it is not part of this revision (the run record
*Streamed issue in the frozen outline*).

Where the cycles go
~~~~~~~~~~~~~~~~~~~

``model/lane_cycles.py`` replays the sequential procedure of the interface
specification on the colors of a bench case, counts the reads that each
merged color needs, and charges them to the issue rules cycle by cycle. With
the grouped rules it gives 535 cycles per CTU on the workload where the bench
of 8cdbc1c, before the top held the last beat of a CTU, gave 525, so it is
used to compare rules, not to sign anything off.

.. list-table:: Grouped issue, workload, 4 banks (``model/lane_cycles.py --per-ctu``)
   :header-rows: 1

   * - Content
     - CTUs
     - Cycles per CTU
   * - Flat
     - 4
     - 256
   * - Text
     - 12
     - 338
   * - Interface
     - 12
     - 324
   * - Gradient
     - 4
     - 564
   * - Photographic
     - 8
     - 1,273

Photographic quadrants reach 128 colors in their first rows and then spend
most of the CTU with the table full and blocks still free. There every new
color must still probe to an empty entry to learn that it is absent, and each
collision takes a detached group in the single issue slot. Text, interface
and gradient quadrants stay below the limit, where every collision stalls all
four banks for two cycles and same-bank colors of one beat take a group each.

Issue modes
~~~~~~~~~~~

The issue stage streams colors per bank wherever the order of colors in
different banks cannot change an outcome, and keeps grouped issue for the
rest.

.. list-table::
   :header-rows: 1

   * - Mode
     - Used while
     - Order kept
   * - Streamed, below the limit
     - Fewer than 112 colors are stored, and the saturated blocks with the
       blocks of every beat in the queue leave one block free
     - Pixel order inside each bank
   * - Streamed, full table
     - 128 colors are stored, the saturated blocks with the blocks of every
       beat in the queue leave one block free, and the queue holds no beat
       of the next CTU
     - None
   * - Grouped
     - Every other case: 112 to 127 stored colors and the last free block
     - Pixel order for the whole lane, as in "Groups and the bank crossbar"

A beat's mode is decided from the state of its own CTU, and the block test
counts the beat that is written into the queue in the same cycle. A change of
mode takes effect at a beat boundary. When the stage leaves a mode, the queue counts the
beats already in it (0 to 4) as old-mode beats. They finish under the old mode,
and the new mode starts with the next beat once every color of those beats is
decided. The beats of the next CTU start after the flip, below the limit,
behind a new boundary. Detached groups and their merge are no longer
needed, because streamed issue at the full table decides the same colors
without order.

Streamed issue
~~~~~~~~~~~~~~

Each bank takes its next color from the beat queue every cycle, so the issue
register can hold colors of up to four beats, one a bank. The beat queue keeps
an issued bit and a decided bit for each of its 16 colors, and each bank
keeps a pointer to the oldest color of its own that is not yet issued. A beat
retires when all its colors are decided, in queue order as before. No bank
takes a color of the next CTU before the set flips.

A color that collides is replayed into its own bank's place in the issue
register at index + 1, in the cycle after its update, as in the grouped
replay. Below the limit the bank's next color, read in the collision cycle, is
squashed and kept in the bank's retry register. The bank issues it again in
the cycle after the replayed color's read, and squashes it again if the
replayed color collides again. A collision therefore costs its bank two
cycles, as a grouped replay costs the whole lane. The bank's pointer and
issued bits do not advance in a collision cycle. The other banks go on. At the full table
the bank's next color is not squashed, so each bank keeps up to two colors in
flight, and a replayed color takes its bank's place ahead of a new one.

The update stage decides each bank's color of a streamed group alone. A
collision in one bank does not hold the colors of other banks.

Ordering rules
~~~~~~~~~~~~~~

These rules keep every stored, parked and refused color equal to the
sequential procedure under any stall pattern.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - Streamed issue below the limit needs fewer than 112 stored colors
     - The queue holds at most 16 colors, so a color issued there has at most
       15 older colors undecided. The sequential count before it is then
       below 128, and every new color finds a place exactly as in the
       procedure
   * - Below the limit, while fewer than seven colors are parked, a color
       goes to probe 4 only as the oldest undecided color of the CTU. Until
       then it waits in its bank's place of the issue register without
       reading, and its bank issues nothing else
     - Parking depends on the order of the colors that reach probe 4. The
       oldest color sees the true parked count, and at most one color parks
       in a cycle
   * - With seven colors parked, or at the full table, a color that collides
       at probe 4 saturates its block in any order, without waiting
     - Saturation commutes while a block stays free, which the mode
       condition keeps
   * - Streamed modes end when the saturated blocks and the blocks of the
       queued beats leave no block free
     - Only grouped issue in pixel mode keeps the stop at the saturating
       pixel ("Last free block")
   * - The set flips only when every color of the CTU is decided and the
       scan is idle
     - No color of the CTU probes after the flip
   * - A bank's pointer never passes the queue's mode boundary
     - Beats after the boundary start in the new mode

A color is decided when it is stored, added, parked or saturated, never when
it collides. A color that the occupancy bits find absent sets its decided bit
at the same edge as its saturation. The oldest undecided color is found from
the decided bits and registered with a valid bit, so its compare reads flops.
A stale pointer can only name an older color, so it delays a probe-4 issue by
a cycle and never allows a wrong one.

Remembered probes and occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank remembers the last two colors that it found or stored at probe 1 to
3, instead of one. Both are loaded only by a decision, never by a squashed
read, and are cleared one cycle after the flip and at reset. Two colors of one bank that alternate in a run of beats
then both start at their probe, which halves the reads of the ``conflict``
case.

Each set gets 256 occupancy bits, one an entry, set at the decision edge of
every store and cleared when the set flips away and during the table clear
after reset. Once 128 colors are stored no entry changes,
so a color that reaches an entry whose bit is clear is absent without a read.
Streamed issue at the full table skips that read.

Added registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
   * - Issued and decided bits of the beat queue
     - 2 x 16
   * - Bank pointers
     - 4 x 4
   * - Retry registers (valid, key, pixels, probe, index, block, set, beat,
       slot)
     - 4 x 51 (4 x 52 with ``NUM_BANKS`` = 2)
   * - Oldest undecided color, with its valid bit
     - 5
   * - Mode, old mode, old-mode beats
     - 2 + 2 + 3
   * - Second remembered probe of each bank (key, probe, set, valid)
     - 4 x 34
   * - Occupancy bits of both sets
     - 512

The per-bank tag and slot of the issue and update registers replace the
group's single tag.

Budget
~~~~~~

.. list-table:: ``model/lane_cycles.py`` on the workload and the two worst latency cases
   :header-rows: 1

   * - Rules
     - Banks
     - Workload, cycles per CTU
     - Backlog, ``collide``
     - Backlog, ``conflict``
   * - Grouped (this revision)
     - 4
     - 535
     - 123
     - 88
   * - Grouped, occupancy bits
     - 4
     - 495
     - 123
     - 88
   * - Grouped
     - 2
     - 622
     - 133
     - 90
   * - Streamed, one remembered probe
     - 4
     - 396
     - 95
     - 84
   * - Streamed, two remembered probes, occupancy bits
     - 4
     - 377
     - 95
     - 42
   * - Streamed, two remembered probes, occupancy bits
     - 2
     - 476
     - 108
     - 42

The rows are runs of ``model/lane_cycles.py --case CASE --rules RULES``,
with ``--occupancy`` for the second row, ``--remember 2 --occupancy`` for
the last two and ``--banks 2`` where the table says so. Occupancy bits in the
grouped stage were built and gave 508 cycles per CTU on the bench, but their
256 flops raise the lane's starting utilization to 50.4% in its frozen
outline, so they are not part of this revision (the run record *Latency of
the last beat*). A CTU's figure is that of its slowest lane, because the top
sends a beat only when every lane has a credit. The backlog is the time,
beyond one cycle a beat, that the lane takes for the last 14 beats of a CTU,
which is what its FIFO, merge and hash stages and queue hold when the last
pixel arrives.

The backlog no longer adds to the latency, because the top takes the last
beat of a CTU only once the lanes are idle (section "Idle report"). It
delays that beat at the input instead, and so counts in the cycles per CTU.
With two banks the workload misses 400 by the estimate, so the lane keeps
``NUM_BANKS`` = 4 unless the bench at 2 shows otherwise.

ECO revision
------------

This section applies to the ECO revision only. Dither tolerance (*Interface*,
section "ECO revision") is a patch of ``sca_lane_merge``. No port, macro or
clock gate is added, and the read-update-write loop does not change.

``DITHER_TOLERANCE`` is decoded at address 2 when its configuration entry
leaves the FIFO, as the seed is at address 0. It is staged and applied with
the next ``in_first`` beat in the same way, in two flops that reset to 0, so
the first beat of a CTU is already merged under the new value and a write
inside a CTU takes effect at the next one.

The merge stage clears bits 1:0 of each component of the four pixels after
the beat register, ahead of the six pairwise compares and the seed XOR.
Colors of one class therefore merge within a beat and leave the stage with
one key. The hash, the remembered probes, the table compare, the forwarding
compares and the parked colors all work on keys and need no change. Masking
in each compare instead would give the same counts only with a masked hash
input as well, and it would put a gate into the forwarding loop, the lane's
tightest path. The merge stage's own path gains one AND level ahead of its
compares.

.. list-table:: Synthesis of the ECO patch at 43f11b8 against the base at cc9e672
   :header-rows: 1

   * - Synthesis
     - Base
     - ECO
     - Added
   * - ``sca_lane_merge`` alone, cells
     - 1,171
     - 1,212
     - 41
   * - ``sca_lane_merge`` alone, flops
     - 337
     - 339
     - 2
   * - ``sca_hash_lane``, ``make synth-sca_hash_lane``, cells
     - 23,706
     - 23,608
     - −98
   * - ``sca_hash_lane``, ``make synth-sca_hash_lane``, flops
     - 4,123
     - 4,125
     - 2

The module figures come from ``yosys`` ``synth -flatten`` of the merge stage
with a stub clock gate, then ``dfflibmap`` and ``abc -D 1000`` on the RVT
slow libraries. The lane figures come from the project's synthesis with
``RTL_FILES`` set to the patched copy. The whole lane lost 98 cells, so the
change lies below the variation of the mapping at that size, and the module
figure is the estimate: 41 cells and 2 flops per lane against the
specification's 40 gates, 0.2% of the lane's cells.
