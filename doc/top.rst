Top level
=========

The top level ``inhassoro_sca`` takes the pixel stream, hands every beat to
the five partitions, collects their results, walks the threshold tree for the
85 nodes of each CTU and sends the decision words to the encoder through an
asynchronous FIFO. Ports, formats and the partition contracts are those of the
Interface document. This page describes how the top meets them, so that you
can follow a beat or a decision through its registers.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``sca_top_reset``
     - Reset synchronizers and the registered partition resets
   * - ``sca_top_skid``
     - ``pix_ready`` register and two-entry input buffer
   * - ``sca_top_decode``
     - Tag decode, CTU framing and the partition channel registers
   * - ``sca_top_credits``
     - Lane credits and the collection of ``in_ready`` and ``in_idle``
   * - ``sca_top_forward``
     - Registers between the ``fwd_`` port of ``u_stats`` and the lanes
   * - ``sca_top_sets``
     - Set tracking, result arrival and walk scheduling
   * - ``sca_top_tree_queue``
     - Tree-write queue
   * - ``sca_top_tree``
     - Two tree macros, their reset fill and the register copies of tree
       node 0 and its two children
   * - ``sca_top_counts``
     - Count banks and the node 0 summary
   * - ``sca_top_walker``
     - One decision walker (two instances, even and odd nodes)
   * - ``sca_top_node_eval``
     - Feature select and threshold compare of one tree node
   * - ``sca_top_merge``
     - Merge of the two walkers into the FIFO
   * - ``sca_top_output_fifo``
     - Output FIFO with its write side, storage, read side and crossings

Input and decode
----------------

``pix_ready`` comes from a register. It is high when the two-entry skid buffer
will have a free entry in the next cycle, every lane reports ``in_ready`` and
the tree macros hold the reset tree. A beat taken while the head is blocked
waits in the second entry, so the decoder never loses a beat to the register
delay of ``pix_ready``.

The skid buffer also counts the pixel beats of the open CTU as they are taken,
from the tag of ``pix_data``. A first beat starts the count at 1, and a beat
with ``last`` or the 256th beat closes the CTU. For each lane it also follows
whether every beat of its quadrant so far is one color and the quadrant
holds at most two colors: at the port, pixels 1 to 3 of a beat are compared
with pixel 0, and pixel 0 with the quadrant's first color and, once one has
come, its second, both held in registers. A second color that first comes
at beat 224 or later counts as a third. A flag records whether a
configuration or reserved beat came inside the CTU.

After the 255th beat the last beat is taken at once when every lane has
seen beats of one color and at most two colors, and no other kind of beat
came inside the CTU. Such a lane stores its first color at probe 0 of its
empty set. Its second is stored at probe 0 too, or at probe 1 after one
collision when it shares the first color's bank and home, and that bank
then remembers it at probe 1 for the rest of the CTU. Every later beat is
therefore one group that reads one entry, so the beats queued ahead of the
last beat drain at the rate at which the last beat follows them, and no
tree write waits ahead of it in the skid buffer. The limit of beat 224
keeps the collision of the second color, and those of its next beats before
its bank remembers it, away from the beats that can still be queued ahead of
the last beat, at most about 24 in the skid buffer, the channel, the lane's
FIFO and its front end. The limit is a margin rather than what holds the
bound: without it a late second color costs the last beat up to about four
cycles (run record *Two-color release of the last beat*). A CTU without bank
conflicts whose quadrants are each one or two colors in beats of one color,
the reference model's ``flat`` and ``bank_split`` cases, therefore runs at
256 cycles per CTU, whatever the hash seed.

Otherwise ``pix_ready`` stays low until the skid buffer is empty, every
lane's credits are home and every lane reports ``in_idle``. The lanes have
then decided every color of the CTU but those of its last beat, so their
probing can no longer add a backlog to the latency. This wait costs about 14
cycles per CTU: three to see the lanes idle and eleven for the last beat to
reach the lanes' issue stages. Before lookup the top cannot tell whether
colors that share a beat, or more than two colors in a quadrant, will
probe, since that depends on their hash banks and homes and on the seed.
So such a CTU waits even without bank conflicts (the ``bank_four`` case,
four colors in four banks in every beat, takes 270 cycles per CTU).
``pix_ready`` is computed from the beat taken in the same
cycle, so it is already low in the cycle after the 255th beat. When the wait
ends, ``pix_ready`` is high for one cycle and falls again if a configuration
beat is taken then, so the 256th beat is only ever taken into an empty skid
buffer and never waits behind a tree write.

The decoder works on the head of the skid buffer. In each cycle it sends at
most one entry on the partition channel (a pixel beat, an abort or a
configuration write), pushes a tree write, or drops the beat. The channel
registers drive the ``in_`` and ``cfg_`` ports of ``u_stats``. ``u_stats``
repeats the channel two cycles later on its ``fwd_`` ports, and
``sca_top_forward`` registers it once more before the lanes, so that every
partition port has a register on the top side. Lane ``q`` takes bits
``120q+119:120q`` of the forwarded data.

The framing state is a CTU open flag, the beat index and the count of tree
writes inside the open CTU. A first beat that arrives while a CTU is open is
taken in two cycles. The abort entry (``in_valid``, ``in_abort`` and
``in_last``) goes out first and closes the CTU, and the beat stays at the head
and opens the next CTU in the following cycle. ``in_last`` is sent on beat 255
and on any beat with ``last``. A CTU is marked discarded when it is aborted,
when ``last`` and beat 255 do not coincide, or at its 17th tree write.
Configuration addresses 0x00 to 0x0F go out with ``cfg_valid``, 0x40 to 0x7F
go to the tree-write queue, and every other address and the reserved kinds
are dropped.

Credits and sets
----------------

The top holds 8 credits per lane, one for each lane input FIFO entry. Every
channel entry (beat, abort or configuration write) takes a credit from all
four lanes and is sent only when all four have one. Each ``in_credit`` pulse,
registered on the top side, returns one. ``u_stats`` takes no credit because
it never stalls. Each lane's ``in_idle`` is registered on the top side too,
and together with four full credit counts it ends the wait for the last beat
of a CTU that the top does not take at once (section "Input and decode").

Every opened CTU takes the next of the two sets, set 0 first after reset, the
same order that the partitions follow. A set is busy from the first beat of
its CTU until the CTU retires. A first beat waits at the head while its set is
busy, which is the case while the walks of the CTU two before it have not
ended. This keeps ``u_stats`` and the count banks from writing a set that the
walkers still read, because neither can be stalled.

The set of each arriving result is followed separately. Each lane's count
words toggle that lane's set after word 21, and each ``ft_done`` pulse
toggles the set of ``u_stats``. When all four lanes and ``u_stats`` have
delivered for the oldest open set, that CTU either starts its walks or, if it
was discarded, retires at once without producing words. Walks start in the
order in which the CTUs were opened, one CTU at a time.

Tree-write queue
----------------

Tree writes wait in a 16-entry queue. Each write is tagged with the number of
CTUs started before it (4 bits, wrapping), and becomes due when as many CTUs
have retired. A due write is applied between walks, one per cycle, to both
tree macros and, for tree node 0, to its register copy. After the last write
of a batch, walker 0's macro reads the node that node 0's low child names and
walker 1's macro the node that its high child names, and the words go to the
other two register copies. A walk does not start while a due write is still
in the queue or these reads are pending, so a CTU always walks with every
write that preceded its first beat and with none that followed.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Tree write with a free queue entry
     - Pushed, and counted if a CTU is open
   * - Tree write with the queue full
     - Waits at the head of the skid buffer until an entry has been applied;
       ``pix_ready`` falls once the second buffer entry is taken
   * - 17th or later tree write while one CTU is open
     - Dropped, and the open CTU is marked discarded
   * - Tree write between CTUs
     - Not counted; a full queue stalls the input until older walks end

Because the writes of one CTU number at most 16 and older writes wait only for
older walks, a full queue always drains.

Count collection
----------------

Each lane sends words 0 to 21 in index order after the last entry of a CTU.
The top registers them and shifts words 0 to 20 into a 21-entry chain for that
lane and set, so that after the 21st word entry ``k`` holds word ``k`` without
any address decode. Word 21, the dominant count, is stored separately. Each
entry keeps the 8-bit count and the saturation flag. There are eight chains,
one per lane and set.

When a walk starts, node 0 is formed from the chains of its set: the sum of
the four quadrant counts limited to 255, saturated if any quadrant is, and
the largest of the four dominant counts. The walkers read the banks through
one set multiplexer and a 42-way multiplexer each, since walker 0 asks only
for even nodes and walker 1 only for odd ones.

Walker pipeline
---------------

Each walker handles its own nodes in increasing order (walker 0 the 43 even
nodes, walker 1 the 42 odd ones) and has its own tree in one
``sca_sp_64x28``. The register copies of tree node 0 and of its two
children are shared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - Issue
     - Feature request on ``ft0_`` or ``ft1_`` (a top-side register), while
       the front queue has room for the reply
   * - Delay
     - Four cycles until the feature word is in the top-side ``ft`` register
   * - R
     - Reads the node's count, flag and dominant count from the banks
   * - X
     - Evaluates tree node 0 from its register copy
   * - Y
     - Evaluates the register copy of the root's child
   * - Front queue
     - Four entries, waiting for a free loop slot
   * - A, B, C
     - Macro loop: A drives the macro address, B receives the word, C
       evaluates it and returns the node to A unless it is done

The loop holds three nodes, so the macro is read in every cycle when the tree
is deep. A node is done at a leaf or after its sixth evaluated tree node. A
done node leaves at C when the walker's output register is free, and otherwise
goes round the loop once more, so back-pressure from the FIFO never freezes
the loop or loses a macro word. A tree child that names node 0 or one of the
root's children inside the loop is taken from the register copies without a
macro read.

The request and reply registers on the feature port cost two cycles over the
three-cycle latency of ``u_stats``. Because ``u_stats`` cannot be stalled,
a request is issued only when the front queue has room for every reply in
flight.

A walk evaluates at most six tree nodes, and the first two come from
registers, so each node needs at most four macro reads. Walker 0 then needs
43 x 4 = 172 loop cycles, plus about 10 cycles to fill the pipeline and 9 to
drain it, and the start passes a register at each walker. The measured walk
is 191 cycles from the start to the last FIFO write.

.. list-table::
   :header-rows: 1

   * - Step, from the last beat accepted
     - Cycles
   * - Skid buffer, channel, ``u_stats`` forward and lane front end, then
       four colors of the last beat that each read five entries, to the flip
     - 46
   * - Scan and count words, to word 21 at the top
     - 91
   * - Count register and arrival flags
     - 2
   * - Walk of a full-depth tree, to the last FIFO write
     - 191
   * - Total, against the specification's 340
     - 330

The figures are those of CTU 0 of the bench run ``latency_tail`` at commit
2f72b37, read from the flip, count and FIFO write signals in a copy of the
testbench. When the top waits for the lanes, the last beat is taken only
after they have decided every earlier color, so no stall before it reaches
this chain. When it takes the last beat at once, the beats ahead of it
decide in one group each while it travels, and the colors of the last beat
can meet only the one or two stored colors of their lane and each other, so
four of them read at most 3, 4, 5 and 5 entries, inside the 36 cycles below
(bench cases ``single_tail`` and ``pair_tail``). Its two variable
steps are then at their worst together: four colors of one bank that each
read five entries (36 cycles from the first read, the most that four colors
can take) and walks that read four tree nodes from the macros for every
quadtree node. The bench figure of that CTU, 334 cycles, ends at the
``dec_`` handshake five cycles after the FIFO write.

Decision words and merge
------------------------

The merge takes one word per cycle, from walker 0 when both have one. It adds
the CTU's ``ctu_id`` and sets ``last_of_ctu`` on the 85th word of the walk. A
walk ends when its 85th word has been taken, and the CTU then retires.

Output FIFO
-----------

The FIFO holds 32 words of 32 bits in registers. It is written on
``core_clk`` and read on ``enc_clk``, and its 6-bit Gray pointers cross in
``sca_sync`` synchronizers. ``dec_valid`` and ``dec_data`` come from an output
register on ``enc_clk``, which is loaded when it is empty or taken.

The write side is the master of the reset handshake. It has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - Reset
     - On core reset, or on the encoder reset synchronized into ``core_clk``
     - When neither reset is asserted, the read side is seen in reset and
       the write pointer is 0
   * - Waiting
     - From reset
     - When the read side is seen out of reset
   * - Running
     - From waiting
     - On either reset

The write pointer is cleared only in the reset state while the read side is
seen in reset. The read side is in reset while its own reset is asserted or
while it sees the write side in reset, and it clears its pointer only while it
sees the write side in reset. So both pointers are 0 before either moves, and
neither changes while the other side samples it. Every handshake signal is
taken from a register and crosses in its own ``sca_sync``.

While the write side is not running, the merge takes words and drops them.
After it runs again, the merge drops words until the first word of a CTU, so a
CTU cut by a reset never leaves in part. Pixel input continues through an
encoder reset.

Resets
------

``core_rst_n`` and ``enc_rst_n`` each pass a ``sca_reset_sync`` in their own
domain. The synchronized core reset is registered once for the top and once
for each partition, so all five partitions and the top leave reset in the same
cycle. The ``pix_ready`` register also sees the synchronizer output directly,
so ``pix_ready`` falls in the cycle in which the rest of the top enters reset.

After core reset the top writes ``0x1FFE040`` into all 64 entries of both tree
macros (64 cycles) while the lanes clear their tables, and ``pix_ready`` stays
low until both are done.

Clock gates
-----------

Every gate is a ``sca_clock_gate`` with ``scan_en`` on its test enable.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - Output FIFO words
     - 32
     - Write of that word
   * - Tree-write queue entries
     - 16
     - Push into that entry
   * - Count chains
     - 8
     - Count word 0 to 20 of that lane and set
   * - Skid buffer entries
     - 2
     - Beat accepted into that entry

Size
----

The project's synthesis of the top, with the partitions as black boxes,
gives 25,989 cells, of which 7,087 are flops and 58 clock gates. The
specification breaks them down by function (section "Cells by function").
