Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show. The first review gave DR-1 to DR-10 and a second review
of the fixed plan gave R2-1 to R2-4. Every fix is now part of *Inhassoro-SCA*
and *Interface*.

A run named below is a ``+test=`` run of the top-level testbench. ``gatesim``
is the gate simulation of sign-off, and ``make model`` runs the Murphi models
of the lane (see *Lane model*). Any later change to the architecture gets the
same review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With every boundary registered, a credit comes back 4 to 5 cycles
       after its beat leaves. Two-entry buffers then pass two beats per 4 to
       5 cycles, and a one-color CTU without conflicts takes 512 to 640
       cycles.
     - Serious
     - Lane input FIFOs hold 8 entries, more than the credit round trip plus
       the stalls they absorb. ``u_stats`` takes no credits, and the top
       withholds a first beat while its feature set is still read.
     - ``flat`` (about 256 cycles per CTU), ``workload``
   * - DR-2
     - The FIFO is empty with both pointers at 20 when ``enc_rst_n``
       pulses. The read pointer restarts at 0 against a write pointer of 20
       and 20 old words are sent again. Resetting only the write pointer
       flips four Gray bits at once, which the read side can sample torn.
     - Serious
     - Either reset pin resets both FIFO sides. The write side is master of
       a reset handshake, and neither pointer moves until both sides are out
       of reset.
     - ``core_reset``, ``enc_reset`` (FIFO partly full at a non-zero
       pointer), crossings check of sign-off
   * - DR-3
     - A lane still probing colors of CTU 8 starts CTU 9 late. A seed or
       threshold write that arrives after the first beat of CTU 9 reaches
       the partition first and is applied to CTU 9 instead of CTU 10.
     - Serious
     - Partition configuration travels in stream order with the beats,
       through each lane's input FIFO, and each phase applies a field at its
       next first beat.
     - ``config``
   * - DR-4
     - A tree write at beat 100 of CTU 7 holds ``pix_ready`` low until the
       walks of CTU 7 end, which never happens because CTU 7 cannot
       complete. Released after the walks of CTU 6 instead, it changes the
       decisions of CTU 7.
     - Serious
     - Tree writes wait in a 16-entry queue and are applied after the walks
       of every CTU that started before them. A 17th write inside one CTU
       discards that CTU as a framing error.
     - ``config`` (tree write mid-CTU, full reload under traffic, 17 writes
       in one CTU)
   * - DR-5
     - The macros keep their contents through reset and start random. After
       a core reset at beat 100 of CTU 12, 60 entries are still valid and a
       one-color quadrant reports 61. From all ones every entry is valid
       with key 0x3FFFFFFF and count 2047, so every color is dropped and
       counts wrap.
     - Serious
     - After core reset each lane writes both sets invalid and the top
       writes the reset tree, with ``pix_ready`` low until both are done.
       Macro enables are off while ``scan_en`` is 1.
     - ``core_reset`` (one-color CTU after a reset in mid-traffic),
       ``gatesim`` from all-ones starts
   * - DR-6
     - With four banks of 64 entries and a home entry plus four probes,
       about 84% of quadrants with 128 random colors drop a color (34% at
       96, 5% at 64). Blocks are then marked saturated far below 128
       colors.
     - Serious
     - A color that finds no entry is parked in the overflow buffer, keeps
       counting there and is counted by the scan. A color is refused only
       when seven are parked.
     - ``collide`` (64, 96 and 128 random colors, more than seven parked),
       ``make model``
   * - DR-7
     - A text CTU with the same 16 colors in every quadrant reports 64 for
       node 0, like a CTU with 16 different colors in each quadrant.
     - Serious
     - None in hardware. An exact union needs the lanes' keys compared at
       the top, about 3,000 cells and a second pass over each table. Node
       0's count is specified as the saturating sum of the quadrant counts,
       an upper bound, and the reference model computes the same.
     - ``workload`` (text CTUs repeat colors across quadrants)
   * - DR-8
     - The planned decision word had 6+7+3+1+8+1+7 = 33 bits on a 32-bit
       port. ``ctu_id[5]`` was lost and CTU 32 read as CTU 0.
     - Serious
     - The reserved field has 6 bits and the word has 32.
     - ``workload`` (CTU ids above 31, checked in every word)
   * - DR-9
     - M7 runs north-south and M8 carries power, so no top wire crosses a
       partition east-west. A full-height ``u_stats`` left 10 um for about
       570 east-bound wires (122% of the usable tracks), and the channel
       between the lane rows would carry 480 count wires besides the
       feature and tree buses.
     - Serious
     - ``u_stats`` drives the lanes' pixels from its east edge through a
       registered feed-through, counts leave a lane one per cycle, and
       every channel is planned at no more than 60% of its usable tracks.
     - Channel wire counts planned by hand in *Physical design*;
       ``scripts/check_floorplan.py`` (pin sides); top global route without
       overflow (not yet run)
   * - DR-10
     - The registers of ``u_stats`` come to about 4,800 flops, 1,760 um2 of
       scan flops. At 48% of 40 x 165 um, less its four macros, the other
       16,200 cells would get under 0.08 um2 each, less than a NAND2x1.
     - Serious
     - ``u_stats`` is sized from its registers (about 47 x 170 um) and the
       outline is about 360 x 180 um, both set again from the first
       synthesis.
     - First synthesis cell and flop counts (``runs/``), placed utilization
       in ``scripts/check_floorplan.py``
   * - R2-1
     - A reset of one domain reached synchronous-reset flops of the running
       domain without a synchronizer. FIFO pointers, the full flag and
       ``dec_valid`` could go metastable.
     - Serious
     - Assertion and release are both synchronized into every domain, and
       the FIFO's write side is master of the reset handshake.
     - ``core_reset``, ``enc_reset``, crossings check of sign-off
   * - R2-2
     - Which color took the 128th place, or which was dropped with seven
       parked, depended on stalls. The same pixels could give different
       decisions.
     - Serious
     - Colors are stored, parked and refused in pixel order. While one
       color probes, the lane replays the younger colors behind it.
     - ``collide``, ``backpressure`` (random stalls, same expected words),
       ``make model``
   * - R2-3
     - Several collisions in one cycle could need more overflow slots than
       were free, and colors were lost with no count and no mark.
     - Serious
     - Below the color limit, probing stalls the younger colors and replays
       them, so one color probes at a time and parking is decided in pixel
       order. Past the limit, where the outcomes no longer depend on order,
       a colliding color probes on alone (see *Color-hash lane*).
     - ``collide``, ``conflict``, ``make model``
   * - R2-4
     - Legal tree writes of two successive CTUs overflowed the 16-entry
       queue, because ``pix_ready`` was held only between CTUs.
     - Serious
     - ``pix_ready`` is held whenever a tree write meets a full queue,
       inside a CTU too. The limit of 16 writes is counted per CTU.
     - ``config``

The gate simulations, the crossings check and the top's global route named
above belong to the first full sign-off run, which has not been made yet.
Until then those rows rest on the bench runs alone.

Streamed issue
--------------

The plan of the lane's streamed issue (*Color-hash lane*, section "Streamed
issue") was reviewed in the same way, with only the requirements, the lane
plan and the sequential procedure of *Interface*. The review worked the
cases of 127 and 128 stored colors with stalls between beats, seven parked
colors meeting four new colors, the last free block, a set flip with probes in
flight, core reset in mid-CTU and a full tree-write queue, and it reran the
cycle estimate. Its faults are fixed in the plan. The Murphi cycle model of the streamed
stage (*Lane model*) passes ``make model``. The lane RTL does not yet
implement streamed issue. The bench runs named exist and pass on the
grouped issue of this revision, and *Verification* (section "Streamed issue
cases") says how a fault of the streamed stage shows in them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - At the full table, with two colors parked, colors A and B of bank 1
       probe interleaved past five occupied entries. A reaches probe 4 while
       an older color of bank 3 is undecided and waits in bank 1's place of
       the issue register. B's replay to probe 4 then has no place, and a
       color is lost or the lane hangs.
     - Serious
     - The wait for the oldest color applies only below the limit. At the
       full table, and with seven parked, a probe-4 collision saturates in
       any order.
     - ``stream_limit`` (the cycle model is too small to reach a probe-4
       wait)
   * - R3-2
     - CTU n reaches 128 stored colors and its last beat retires while the
       scan of CTU n-1 still runs, so the flip waits. Beats of CTU n+1 enter
       the queue and are marked full-table from CTU n's state. After the flip
       their colors are found absent by occupancy bits that are all clear.
     - Serious
     - A beat's mode follows its own CTU's state. Full-table streaming is
       never entered while the queue holds a beat of the next CTU, and the
       next CTU starts below the limit behind a new boundary after the flip.
     - Cycle model (two CTUs with a late flip), ``stream_flip``
   * - R3-3
     - The latency budget did not close: the estimate of ``collide`` meets
       340 cycles only under the most favourable of three calibrations, the
       backlog window left out the merge and hash stages, and the rule that
       held the CTU's last beat back at the full table added up to 15 cycles.
     - Serious
     - The last-beat rule is dropped, since the flip already waits for every
       decision. The window is 14 beats. The bench figure of the RTL decides
       the latency target.
     - ``model/lane_cycles.py``, bench ``collide`` and ``conflict``
   * - R3-4
     - With four beats queued, the write position equals the head. A
       decision that takes the stored count to 112 records a 2-bit boundary
       that cannot tell four old-mode beats from none, so the lane hangs or
       changes the mode of colors in flight.
     - Moderate
     - The boundary is a count of old-mode beats, 0 to 4.
     - ``stream_limit`` (the cycle model's three-beat queue cannot hold
       four old-mode beats)
   * - R3-5
     - The occupancy bits have no reset. After power-up, a full-table color
       of the first or second CTU reads an unknown bit, and its decision, the
       counters and ``in_credit`` go unknown in four-state and gate
       simulation.
     - Moderate
     - Both sets' bits are cleared during the table clear after reset.
     - ``make four-state``, gate simulation of sign-off

Last-beat wait
--------------

The change that holds the last beat of a CTU until the lanes are idle
(*Top level*, section "Input and decode", and *Color-hash lane*, section
"Idle report") was reviewed in the same way, with only the requirements and
the plan. The review worked aborts, early ``last``, the 17th tree write,
configuration and reserved beats during the wait, both resets in mid-wait,
the first CTU after reset, saturated quadrants whose beats are dropped,
detached groups, the width of the entry count, back-to-back CTUs, due tree
writes, the output FIFO backlog and ``NUM_BANKS`` = 2. It also checked the
lane's occupancy bits, which the plan then held and which were later taken
out for their area, and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-1
     - Tree node 0 leads to node 3, and nodes 3 to 7 form a chain. Every
       walk then reads five tree nodes from the macro, walker 0 needs about
       234 cycles, and the latency reaches about 373 cycles.
     - Serious
     - The register copies hold node 0 and the two nodes that its children
       name, read again after every batch of tree writes, so a walk reads
       at most four nodes from a macro.
     - ``latency_tail``
   * - R4-2
     - A full tree-write queue, then a tree write at the head of the skid
       buffer right after the 255th beat. If the 256th beat were taken into
       the second entry, it would wait there for about 60 cycles inside the
       latency.
     - Serious
     - The 256th beat is taken only into an empty skid buffer, one beat at a
       time after the wait, so no tree write can stand before it.
     - ``latency_tail``
   * - R4-3
     - The plan did not say how aborts and beats dropped at 16 saturated
       blocks retire. If they retired elsewhere than the update stage, the
       entry count would miss a retire or see two in one cycle, and the
       wait would never end.
     - Moderate
     - Every beat retires in the update stage, one per cycle at most, and
       aborts and dropped beats pass it as groups without colors. The plan
       now says so.
     - ``malformed``, ``stream_flip`` (a CTU that saturates every block)
   * - R4-4
     - A CTU without bank conflicts takes about 270 cycles instead of the
       256 that the specification's function paragraph gives, since the
       wait drains the lane pipeline.
     - Moderate
     - Partly mended: the top takes the last beat at once when every
       quadrant of the CTU so far holds at most two colors in beats of one
       color, the second first before beat 224, so ``flat`` and
       ``bank_split`` run at 256 cycles per CTU and fail above it
       (``+cycles_limit=256``). A CTU whose beats hold several colors still
       waits, even without bank conflicts (``bank_four``, 270 cycles per
       CTU): a wait that does not drain the pipeline there would have to
       know each color's bank under the lane's seed before lookup, which
       cost 401 um2 of cells and missed setup by 321.9 ps at ``pix_ready``
       in a scratch build (run record *Two-color release of the last
       beat*).
     - ``flat``, ``bank_split``, ``bank_four``, ``single_tail``,
       ``pair_tail``, ``pair_late``
   * - R4-5
     - "Configuration beats taken during the wait do not end it" named no
       case, since ``pix_ready`` is low during the wait.
     - Minor
     - The plan says that ``pix_ready`` is computed from the beat taken in
       the same cycle and what happens when the wait ends.
     - ``config``, ``latency_tail``
   * - R4-6
     - The budget gave the walk as 190 and 191 cycles in two places, and did
       not show why its case is the worst.
     - Minor
     - One figure, and the argument for the worst case, in *Top level*.
     - ``latency_tail``
   * - R4-7
     - "No wait with walks of at most three macro reads per node" is false
       for a slow last beat (about 16 cycles).
     - Minor
     - The sentence is removed.
     - None needed
