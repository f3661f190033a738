Verification
============

The top-level testbench (module ``sca_tb`` in ``tb/sca_tb.sv``) drives
Inhassoro-SCA at its ports with the cases of the reference model and checks
every decision word that leaves it. It is written from the Interface
specification alone. It instantiates the design once, as ``dut``, with no
parameter override, and never reaches inside it, so the same runs also test
the partitions where they stand (``dut.u_lane0`` to ``dut.u_lane3`` and
``dut.u_stats``). The bench uses no DPI and writes no files. It reads its case
with ``$readmemh`` and reports its progress as it runs.

Sign-off builds the bench with Verilator and runs it once for each entry of
the bench's plusargs in the design description, from the project root, with
``+period_ns=1`` added last. You can build and run it the same way:

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal --top-module sca_tb \
       tb/*.sv rtl/*.sv models/*.sv \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       -Mdir build/tb/obj -o vsca
   build/tb/obj/vsca +test=workload +period_ns=1

The last file supplies the model of ``ICGx1_ASAP7_75t_R`` behind
``sca_clock_gate``. A run passes when its last line is ``BENCH PASS``. The
first fault prints ``BENCH FAIL`` with the core cycle, the CTU, the word and
both the received and the expected fields, and ends the run.

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+test=CASE``
     - none, required
     - Reads ``tests/cases/CASE/stimulus.hex`` and ``expect.hex``
   * - ``+seed=N``
     - 1
     - Seeds the bench's own randomness (gaps, stalls, idle data)
   * - ``+pix_gap=P``
     - 0
     - ``pix_valid`` is low in about P% of the cycles between beats
   * - ``+dec_stall=P``
     - 0
     - ``dec_ready`` is low in about P% of the ``enc_clk`` cycles
   * - ``+period_ns=T``
     - 1.0
     - ``core_clk`` period in ns
   * - ``+latency_limit=N``
     - none
     - Fails the run as soon as a timed CTU's latency (section "Figures")
       exceeds N core cycles
   * - ``+cycles_limit=N``
     - none
     - Fails the run at its end when the cycles per CTU, from the first beat
       of the first CTU to the first beat of the last, rounded up, exceed N,
       or when fewer than two CTUs started

``+pix_gap`` and ``+dec_stall`` are limited to 90. A missing ``+test``,
``+latency_limit`` with ``+dec_stall``, a missing or empty case file, a
stimulus without an end entry, an unknown operation or expected flag, and an
expected word whose ``ctu_id``, ``node`` or ``last_of_ctu`` field does not
fit its line all fail the run before the clocks start.

Stimulus
--------

``core_clk`` runs at ``+period_ns`` and ``enc_clk`` at 1.25 ns, started
0.337 ns late so that the two clocks never line up. The bench changes every
input on the falling edge of its clock and samples every output on the rising
edge, before the design updates its registers. ``scan_en`` and ``scan_in``
are 0 in every run. While no beat is offered, ``pix_data`` carries random
data, so a beat taken without ``pix_valid`` shows up as a wrong word.

Both reset pins are held low for the first 16 cycles of their clocks. The
stimulus is then played line by line, as described in *Reference model and
test cases* (section "Case files").

.. list-table::
   :header-rows: 1

   * - Op
     - What the bench does
   * - 0x00
     - Offers the beat with ``pix_valid`` high until it is taken. Beats
       follow back to back unless ``+pix_gap`` inserts idle cycles before
       them.
   * - 0x01
     - Holds ``pix_valid`` low for the given number of core cycles.
   * - 0x02
     - Holds ``core_rst_n`` low for the given number of core cycles with
       ``pix_valid`` low, then offers the next beat in the first cycle after
       release, with no gap.
   * - 0x03
     - Holds ``enc_rst_n`` low for the given number of encoder cycles while
       the pixel stream goes on, then holds ``dec_ready`` high for the first
       four encoder cycles after release.
   * - 0x04
     - Waits until the number of CTUs in its argument have been received or
       given up.
   * - 0xFF
     - Waits for every expected CTU and for 600 quiet core cycles, then
       checks the end of the run and prints the figures.

The Interface specification requires each reset pin to stay low for at least
8 cycles of both clocks. At the run's periods this is 10 core cycles or 8
encoder cycles, and a case with a shorter reset fails before the clocks start.

An optional CTU is given up when a reset pin is released after some of its
words arrived, when a word of a later CTU arrives, or when a drain or the end
finds only optional CTUs outstanding and ``dec_valid`` has been low for 600
core cycles. This is well beyond the specification's latency, so a word still
on its way would be a fault of its own.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule in *Interface*
   * - Each word belongs to the CTU expected next (``ctu_id``) and names a
       node from 0 to 84 that this CTU has not yet sent
     - Decision word
   * - Each word equals the expected word apart from ``last_of_ctu``
     - Color counts, Block features, Decision tree, Configuration registers
   * - Exactly 85 words for each mandatory CTU, ``last_of_ctu`` on the 85th
       and on no other
     - Decision word
   * - CTUs arrive in the order of ``expect.hex``, and nothing arrives after
       the last one
     - Decision word, Framing errors
   * - ``dec_valid`` and ``dec_data`` hold while ``dec_valid`` is high and
       ``dec_ready`` low
     - Top-level ports
   * - ``pix_ready`` is low from the fifth cycle of a core reset until the
       third cycle after release, and rises within 100 cycles of release
     - Resets
   * - ``dec_valid`` is low from the fifth cycle of an encoder reset, and
       from the 13th cycle of a core reset
     - Resets
   * - No beat waits more than 3,000 cycles, and each drain and the end
       complete within 20,000 cycles
     - Resets, Throughput and latency
   * - ``pix_ready`` and ``dec_valid`` are never unknown, nor is ``dec_data``
       while ``dec_valid`` is high
     - Top-level ports

Nothing is judged before the reset of the domain concerned has been low for
four cycles, because the design starts from random or all-ones state in gate
simulation. The reset checks leave one cycle of margin on the two to three
synchronizer cycles that the specification allows. The 13 cycles for
``dec_valid`` under a core reset cover the core synchronizer, the FIFO's
crossing into ``enc_clk`` and the ``dec_`` register. The stability check is
suspended while either reset pin is low and for four encoder cycles after.

The unknown checks only bite in a four-state simulator. Verilator is two-state,
so unknown values are caught there only through their effect on the words.
``dec_data`` is not checked while ``dec_valid`` is low, because the
specification gives it no value then.

A watchdog ends the run when it exceeds 50,000 core cycles plus 40 per
stimulus line plus twice the cycles of its idle and reset entries.

Runs
----

These are the runs of the design description. Every run checks every word of
its case, so the table names only what each one adds.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Finding in *Design review*
   * - ``+test=workload``
     - Desktop capture at full rate, 40 CTUs with ``ctu_id`` up to 39, a
       threshold and a seed write mid-stream. Gives both figures and the
       activity for power.
     - DR-1, DR-7, DR-8
   * - ``+test=backpressure +seed=3 +pix_gap=30 +dec_stall=50``
     - Random ``pix_valid`` gaps and ``dec_ready`` stalls on mixed content.
       The expected words are those of an unstalled run, and every held word
       is checked for stability.
     - R2-2
   * - ``+test=flat +cycles_limit=256``
     - One-color CTUs back to back, the case that exposes a short credit
       loop, at 256 cycles per CTU (270 with the last beat held until the
       lanes are idle, which fails)
     - DR-1
   * - ``+test=config``
     - Tree-write batches in 32 one-color CTUs that lead from every queue
       slot (see below), seed and threshold writes one beat into a CTU while
       the lanes still probe, tree writes mid-CTU, a full reload, 17 writes
       in one CTU, and five probe trees that read back mean, sharp, flat and
       run
     - DR-3, DR-4, R2-4
   * - ``+test=collide``
     - Table, parking and saturation limits, node 0 as a sum of quadrants, a
       parked color as the dominant count of each quadrant, the parked
       colors of one CTU sent again in the next two, and the lane probes
       described below
     - DR-6, DR-7, R2-2, R2-3
   * - ``+test=parked_replay``
     - Seven parked colors in each quadrant that tie for the dominant count,
       each sent once behind a new color that collides at its home index, in
       both table sets (see below)
     - R2-2, R2-3
   * - ``+test=conflict``
     - Colors of one beat meeting in one to three banks, writes in flight
     - R2-3
   * - ``+test=malformed``
     - Every framing error, reserved kinds, stray beats, unlisted addresses
     - Framing errors
   * - ``+test=core_reset``
     - Core reset in mid-CTU with words in flight, a beat offered in the
       first cycle after release, a one-color CTU after it
     - DR-2, DR-5, R2-1
   * - ``+test=enc_reset``
     - Encoder reset in mid-CTU with the FIFO partly full, pixels still
       flowing, ``dec_ready`` high in the first cycle after release
     - DR-2, R2-1
   * - ``+test=skid_reset``
     - Core reset while the tree-write queue is full behind a walk and two
       more tree writes wait in the skid buffer, then a one-color CTU offered
       in the first cycle after release and three more CTUs, all decided by
       the reset tree
     - DR-5, R2-1, R2-4
   * - ``+test=stream_limit`` (extra bench)
     - Every lane crosses 112 and 128 stored colors with four new colors a
       beat, in one bank, in four banks and two and two, with and without
       idle cycles between beats. Then colors that probe past five occupied
       entries at the full table behind older probing colors of other
       banks, seven parked colors meeting new colors at probe 4, and a race
       for the seventh parked place (see below)
     - R3-1, R3-4
   * - ``+test=stream_flip`` (extra bench)
     - CTUs that end with colors still probing, at the full table and below
       the limit, each followed at once by a CTU that opens with the same
       colors, a CTU that saturates every block at beat 198, and two CTUs of
       128 colors cut short that end while the scan of the CTU before still
       runs (see below)
     - R3-2
   * - ``+test=bank_fill +latency_limit=340`` (extra bench)
     - One CTU after reset at full rate. Each quadrant holds one background
       color for 224 beats and then 128 new colors of one bank of its lane,
       so the lane has the most probing work left when the last beat is
       accepted. The run fails if the CTU takes more than 340 cycles.
     - R3-3
   * - ``+test=single_tail +latency_limit=340`` (extra bench)
     - Four pairs of CTUs back to back under a tree in which every walk reads
       six nodes. The first CTU of a pair ends with colors that probe all
       five entries of one bank in every lane; the second holds one color a
       quadrant, so the top takes its last beat without waiting for the
       lanes, and that beat holds four colors of the quadrant color's home,
       which store at probes 1 to 4. The run fails if any CTU takes more than
       340 cycles.
     - R3-3
   * - ``+test=latency_tail +latency_limit=340``
     - CTUs back to back under a tree in which every walk reads six nodes,
       with 16 tree writes in each of the first nine CTUs. Their last beats
       hold four colors of one bank in every lane that each probe all five
       entries (see below), and two gradient CTUs and a CTU of 60 random
       colors follow. The same tails then run under trees whose root leads
       away from nodes 1 and 2, and one CTU's last beat waits behind a full
       tree-write queue. The run fails if any CTU takes more than 340
       cycles.
     - R3-3, R4-1, R4-2

The runs take a few seconds together on the RTL (Verilator, one thread),
inside the 40 s that sign-off allows for all runs. At commit 1e9268e the
eleven runs of that time took 2.7 s when built and run as shown above, and
every run passed. ``signoff
run signoff/inhassoro_sca.toml --only lock,design,bench -j 4 --out
build/signoff/bench`` on the same commit passes the design and bench checks
(15 of 15 bench items, 14 s with the build). Its lock check had no locked
limits to compare in that checkout and reported N/A.

A design description holds twelve runs at most. The top's twelfth run is
``latency_tail``, so that sign-off's latency figure includes the worst case
of the plan. ``stream_limit``, ``stream_flip`` and ``bank_fill`` are listed
as an ``[[extra_bench]]`` of the same testbench in each level's sign-off
configuration, and so is ``latency_tail`` in the ECO revision, whose
descriptions are full. Sign-off runs an extra bench in the
coverage and mutant checks, both in CI, but not in the bench check and not
at a release, so these cases must share a run with another case before the
release. Until then the latency limit of ``bank_fill``, and that of
``latency_tail`` in the ECO revision, is checked only in CI, and their
latency is read from their runs by hand at a release.

Other seeds and stall rates can be run by hand with the same
cases, for example ``+test=enc_reset +seed=8 +pix_gap=25 +dec_stall=30``.

Tree-write queue
~~~~~~~~~~~~~~~~

The queue holds 16 writes, and each write waits for the walks of the CTUs
that started before it. The first 32 CTUs of ``config`` each carry one batch
of writes to tree node 0, spread over the CTU's beats, and every word that
is written gives a different decision from the word before it. A batch is
sized so that its first write lands in queue slot ``7j`` (modulo 16) for CTU
``j`` of the first 16, and, in the next 16, in the slot that led the batch
of the complementary CTU count. Every slot therefore leads a batch once with
each bit of the CTU count (modulo 16) set and once with it clear. If a slot
misjudges the age of its write, the batch is applied one CTU early, while
the walk of its own CTU has not started, or blocks the queue past the next
walk. Both change the decisions of a whole CTU. The slot numbers assume that
the queue fills in order from slot 0 after reset, which the case meets by
starting with these batches.

Lane probes
~~~~~~~~~~~

Most shortcuts inside a color-hash lane change only its speed, so the ordinary
cases leave a fault in them unseen. The last nine CTUs of ``collide`` are
built so that each shortcut, done wrong, changes a decision word of quadrant 0
(lane 0). The colors are found with the model's hash at the reset seed.

.. list-table::
   :header-rows: 1

   * - CTUs
     - Quadrant 0
     - A fault shows as
   * - 11 to 14
     - Eleven colors with one home index in bank 0, 1, 2 and 3 in turn, so
       that five are stored and six are parked, then 30 more pixels of the
       sixth parked color
     - A sixth parked color that is not matched parks a second time, which
       raises the color count by one
   * - 15
     - Full beats of one color that collides at its home index on every
       visit, because a color found at probe 2 of the same bank takes the
       remembered probe in between. The color has 312 pixels and is read
       through the dominant probe tree of base 280
     - A replayed beat that loses pixels moves the dominant count of the
       quadrant
   * - 16 to 18
     - A color left at remembered probe 1 of bank 0, a CTU that leaves
       nothing remembered in bank 0, then the same color in the same set
       with probes 1 to 4 taken and seven colors parked
     - A stale remembered probe sends the color to probe 4 and saturates its
       block instead of storing it
   * - 19
     - Exactly 128 colors, then pairs of beats in one 8x8 block: a beat
       whose color collides, and a beat whose second and third colors merge
       into the detached group while its fourth waits for a bank. Eight
       colors tie for the dominant count, which is read through a dominant
       probe tree whose base lies 10 below it
     - A merged color that is issued again raises the dominant count of the
       quadrant

``parked_replay`` aims at the write enables of the parked colors, in every
lane and in both table sets. In each quadrant, five colors fill the probes of
one home index and seven more colors of that home index are parked, which
fills the overflow buffer. Each parked color is then sent once, one
to three slots behind a new color of another bank that meets a stored color
at its home index, so that the group is replayed. The seven parked colors tie
for the dominant count of the quadrant (96 to 124 pixels). A parked entry
that also counts the pixels of the first pass raises that count by one to
three, and the dominant probe tree of base 80 turns this into a different
decision. The background colors have home indices of their own, so no other
group that holds a parked color is replayed.

Streamed issue cases
~~~~~~~~~~~~~~~~~~~~

The lane's next issue stage (*Color-hash lane*, section "Streamed issue")
changes only the order in which colors are decided, so a fault in it shows
only where the order changes an outcome. ``stream_limit`` and
``stream_flip`` are built for those places. They pass on the grouped issue
of this revision, where the same outcomes hold. Their colors are chosen by
bank and home index with the model's hash at the reset seed, and the
generator stops with an error when a planned quadrant does not give the
outcome it was drawn for.

.. list-table::
   :header-rows: 1

   * - Run, CTUs
     - Every lane
     - A fault shows as
   * - ``stream_limit`` 0 to 7
     - 92 to 95 colors (one more in each lane) in beats of four banks, then
       beats of four new colors stored at probes 0 to 3, in one bank, in four
       banks, two and two, or mixed, until at least 8 colors past 128 are
       refused. Each color placed after the 112th, and each of the first
       four refused, is sent again in a late block of its own. CTUs 4 to 7
       add 2, 4, 7 or 0 to 6 idle cycles after each of beats 8 to 63, so the
       beat queue holds from zero to four beats when the mode changes.
     - A color placed out of order near the limit, or lost or repeated at a
       mode change, moves the count or the saturation of a late block
   * - ``stream_limit`` 8 and 11
     - 128 colors with 0, 2, 5 or 6 parked colors of one home in bank 1.
       Each late block holds one new color of that home, which probes past
       five occupied entries and is refused, and the color stored there at
       probe 4, behind or beside colors of other banks stored at probe 4.
       The bank-1 color at probe 4 carries the dominant count.
     - A lost refused color leaves its block unsaturated, and a lost hit
       moves a block count and the dominant count
   * - ``stream_limit`` 9 and 11
     - Seven parked colors of bank 0 and five colors on one home in every
       other bank, at 56 and at 128 stored colors. New colors of those homes
       reach probe 4 alone or four in one beat, among hits at probe 4 and
       parked hits.
     - An eighth parked color, or a lost or stuck color, moves a count or a
       saturation bit, or the lane stops
   * - ``stream_limit`` 10 and 11
     - Six parked colors of bank 0. An older new color of bank 0 (behind
       seven hits of its bank, in the same beat, or one beat earlier) and a
       younger new color of another bank both reach probe 4. Each is sent
       again in two late blocks of its own.
     - A younger color that parks first saturates the older color's late
       blocks and counts in its own
   * - ``stream_flip`` 0 and 1
     - CTU 0 holds 128 colors and ends with four beats of colors at probe 4
       in every bank, refused colors and a parked color. CTU 1 opens with
       those beats, stays below 112 and ends with four beats of new colors
       stored at probes 0 to 2, two colors that park and hits at probe 4.
       CTU 7 opens with the last beats of CTU 6 in the same way.
     - A mode taken from the CTU before, or a flip ahead of the last
       decision, moves the counts of the last blocks or of block 0 of the
       next CTU
   * - ``stream_flip`` 2 to 4
     - CTU 2 stores 128 colors in 32 beats and is cut by ``last`` at beat
       39. CTU 3 opens with its 40 beats and refuses a new color at the first
       beat of every block, so the last block saturates at pixel 1 of beat
       198. CTU 4 opens with colors that CTU 3 dropped after that pixel.
     - Colors of CTU 4 dropped under the state of CTU 3, or pixels of CTU 3
       counted after the stop
   * - ``stream_flip`` 5 and 6
     - CTU 5 is cut after 36 beats by the first beat of CTU 6, which opens
       with 8 of its beats and ends like CTU 0.
     - As for CTUs 0 and 1

A CTU of 256 beats takes at least 256 cycles in the issue stage, far more
than the 90 cycles of the scan before it, so only a CTU cut by a framing
error can end while that scan runs. CTUs 2 and 5 of ``stream_flip`` do so.
Their last entries reach ``u_lane0`` about 45 and 60 cycles before the last
count word of that scan. The top sends the first beat of a CTU only when
the set of the CTU two before it is free, and that set stays busy until its
scan has ended. The beats of the next CTU therefore reach a lane before the
flip only while the CTU's own colors still take cycles, as after CTUs 0, 1,
3 and 6. Their first beat reached the ports of ``u_lane0`` 7 (after CTU 3)
to 48 cycles before the flip, which was taken as 68 cycles before count
word 0.

Seven rules of the grouped issue that have a counterpart in the streamed
plan were also broken by hand, each in its own copy of the RTL, and the
bench was built from each copy as described above. Each copy fails the runs
below and passes the others, and the unmodified RTL passes all twelve.

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Change in the copy
     - Runs that fail
   * - A younger color of another bank waits for an older colliding one
       below the limit
     - ``frozen`` in ``sca_lane_update`` true from 112 stored colors
     - ``stream_limit`` (CTU 0), ``workload``, ``backpressure``,
       ``config``, ``collide``, ``malformed``
   * - The same, at every count
     - ``frozen`` held at 1
     - The same runs. The CTUs 8 to 11 of ``stream_limit`` alone fail in
       CTU 10 (the seventh place)
   * - One color per group from 116 stored colors
     - ``narrow`` from 124 in ``sca_lane_issue``
     - ``stream_limit`` only (129 colors stored in CTU 1)
   * - A squashed group is issued again after the replay
     - The replay keeps the issue position
     - All but ``flat``
   * - Every colliding color of a detached group probes on
     - The detached group keeps only its lowest colliding bank
     - ``stream_limit``, ``stream_flip``, ``collide``
   * - The group that ends the CTU waits for detached colors
     - ``detached`` left out of the hold in ``can_issue``
     - ``stream_flip`` (CTU 0), ``collide``
   * - The next CTU's beats are not dropped under the old CTU's state
     - ``drop`` without ``~end_pending``
     - ``stream_flip`` (CTU 4), ``workload``

Latency cases
~~~~~~~~~~~~~

The latency bound holds for the worst CTU of any input stream, so these two
cases give a lane the most probing work it can still hold when the last beat
of a CTU is accepted. Their colors are chosen by bank and home index in the
same way as those of the streamed issue cases, and every word is checked as
in the other runs.

``bank_fill`` sends one CTU after reset. For beats 0 to 223 each quadrant
holds one background color of its own. In beats 224 to 255 each of its 128
pixels is a new, distinct color of one bank of its lane, at a random home
index. The 64-entry bank fills, seven colors park and the rest are refused,
each after its probes.

``latency_tail`` first writes a complete tree of depth six, so every walk
reads six tree nodes, and each of CTUs 0 to 8 then carries 16 tree writes
that keep that depth. The CTUs follow each other without idle cycles. In
CTUs 0 to 5 and 9 to 15 every lane stores five colors on one home index of
one bank, parks seven more colors of that home and stacks five colors on
three more homes of the same bank. Each of the last 16 beats then holds four
distinct colors of that bank, and each of them probes all five entries.
Lane ``q`` uses bank ``(q + n) mod 4`` in CTU ``n``.

Six tree writes between CTUs 8 and 9 give the chain tree. Node 0 compares
the level with threshold 2047 and leads to node 3 on both sides, nodes 3 to
6 each lead to the next node on both sides, and node 7 chooses between two
different leaves by level. Every walk of CTUs 9 to 12, 16 and 17 therefore
evaluates nodes 0 and 3 to 7 and never nodes 1 and 2. CTU 12 carries the
writes of the split tree, whose root sends the levels up to its threshold to
node 9 and the others to node 40. Nodes 9 to 13 and 40 to 44 form two chains
of the same depth, so CTUs 13 to 15 use both children of the root, and every
walk still evaluates six nodes.

CTU 15 carries 16 tree writes that restore the chain tree and rewrite both
chains of the split tree. They fall due only when the walks of CTU 15 end,
so they fill the queue. CTU 16 follows at once. In beats 0 and 1 every lane
stacks five colors on one home index of one bank, and beats 2 to 254 hold
four colors of four banks each, so that the lanes hold back the input as
little as possible. A write of node 7 follows beat 254 and finds the queue
still full, so beat 255 waits for the walks of CTU 15 and then for their
writes. Its four new colors of that home each probe all five entries and
park. The queue is full at that write only while the walks of CTU 15 last
longer than the first 255 beats of CTU 16 take to arrive. Faster walks or
more stalls in those beats would let the write in at once, and the run would
still pass. CTU 17 is decided with the new node 7.

.. list-table::
   :header-rows: 1

   * - CTU
     - Last 16 beats of every lane
     - Tree writes
   * - 0
     - Hits at probe 4 of the four homes
     - After beats 238 to 253
   * - 1
     - Parked hits
     - One every 15 beats from beat 7
   * - 2
     - New colors of the first home, all refused
     - After beats 0 to 15
   * - 3
     - Hits at probe 4 and parked hits, with three parked colors. The four
       new colors of beat 255 park.
     - All 16 between beats 254 and 255
   * - 4
     - Lanes 0 to 3 take the tails of CTUs 5, 0, 1 and 2
     - After beats 238 to 253
   * - 5
     - Hits at probe 4, parked hits and refused colors in every beat
     - One every 15 beats from beat 7
   * - 6, 7
     - A gradient along x + y and one along y - x. Each takes, of 16 drawn
       pairs of end colors, the pair that puts the most colors into the
       busiest bank of each beat, summed over the beats.
     - As in CTUs 1 and 0
   * - 8
     - 60 random colors in every quadrant
     - After beats 0 to 15
   * - 9
     - As in CTU 0, under the chain tree
     - None
   * - 10
     - As in CTU 5
     - None
   * - 11
     - As in CTU 3
     - None
   * - 12
     - Lanes 0 to 3 take the tails of CTUs 2, 1, 5 and 0
     - The 11 nodes of the split tree after beats 0 to 10
   * - 13
     - As in CTU 5, under the split tree
     - None
   * - 14
     - Lanes 0 to 3 take the tails of CTUs 3, 0, 1 and 2
     - None
   * - 15
     - As in CTU 0
     - After beats 238 to 253
   * - 16
     - Beats 2 to 254 without probing. Four new colors of one home that
       park in beat 255.
     - One between beats 254 and 255, with the queue full
   * - 17
     - 60 random colors in every quadrant
     - None

Feature probes
~~~~~~~~~~~~~~

The decision word carries only three enables, so a small error in a
feature seldom changes it under an ordinary tree. A probe tree is a complete
tree of depth six over one feature, with thresholds ``base`` to
``base+62``. It sorts the value into one of 64 intervals, and the leaf of
interval ``i`` gives the enables ``(i + i/8) mod 8``. A value that moves by
1 to 6, 8 or 16 inside the window therefore changes the decision. The mean
probes use images of one color per 8x8 block with luma 16 to 47 above the
base, so every node's mean lies inside the window. The count probes use base
0, which covers the whole range of an 8x8 block. In ``collide``, a probe of
the dominant count with base 280 reads back a parked color that has 300 to
330 pixels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs
     - Measured as
     - Specification's target
   * - ``latency_cycles``
     - Every run without ``+dec_stall``
     - Worst CTU, core cycles from the acceptance of its last pixel beat to
       the handshake of its ``last_of_ctu`` word
     - At most 340
   * - ``cycles_per_ctu``
     - ``workload``
     - Core cycles between the acceptance of the first beats of the first and
       the last CTU, divided by the number of CTUs less one, rounded up
     - At most 400

The specification's latency ends at the write of the last word into the
output FIFO. The bench can only see the handshake at ``dec_``, so its figure
also contains the FIFO's synchronizers and output register, a few cycles, and
is an upper bound. Only mandatory CTUs are timed. A run with ``+dec_stall``
prints a line saying that latency is not reported, because the stall time
would be counted in. A run that should give a latency but times no CTU fails.

The other runs print the same throughput measure as a plain line. Both
targets are printed beside the figures. The bench does not fail a run on
them, because sign-off judges them as goals. The ``flat`` run is an
exception, since it runs with ``+cycles_limit=256`` and fails above 256
cycles per CTU. The latency cases are the other exception, since ``latency_tail`` and ``bank_fill`` run with
``+latency_limit=340`` and fail above 340 cycles at ``dec_``, which is
stricter than the target because the figure is an upper bound of the
specification's latency.

What is not covered
-------------------

- The order of words within a CTU is free, so it is not checked.
- Scan shift and ``scan_out`` are not exercised. They are left to the scan
  shift simulation described in *Inhassoro-SCA* (section "Scan and test").
- Latency is measured at ``dec_``, not at the FIFO write, as described above.
- The ``+period_ns`` of a run changes only ``core_clk``. ``enc_clk`` stays at
  1.25 ns.

Some internal behaviour cannot be seen at the ports under legal stimulus, so
mutants in it survive every run:

- The read pointer of the output FIFO in the first encoder cycles of an
  encoder reset, the reset term of the ``pix_ready`` register, and the timing
  of ``ft_done``. These are the survivors of the top's mutant run, and the
  section "Mutants" below gives the argument for each.
- ``ft0_data`` and ``ft1_data`` outside cycle ``r+3`` of a request, which the
  specification leaves undefined.
- Extra clock pulses to the statistics partition's block-row register
  outside a drain. They change only words that are never written.
- The remembered probes of a lane when they are lost rather than wrong. A
  color that is not looked up at its remembered probe starts at its home
  index, which is the sequential procedure itself, so only the number of
  probe cycles changes. This holds when the key compare never matches, when
  a probe-0 find replaces the remembered color, and when the set of a
  remembered color is taken a cycle early, because every remembered color is
  cleared one cycle after the flip.
- The queue slot of a color in a group issued one pixel at a time. Such a
  group holds one color, or is merged into a detached group, which is
  decided without regard to order, so the slot never decides anything.

Mutants
-------

Sign-off's mutants check draws 30 mutants over all modules of a level and 20
more in its control logic, and each one must make some run of the bench fail
or hang. A level passes with 26 of the 30 and 14 of the 20 caught. You run
it on one level with ``make mutants-LEVEL``, or with ``signoff run
signoff/LEVEL.toml --only mutants -j 4 --out DIR``. Each mutant is listed in
``DIR/mutants/mutants.csv``, and ``DIR/mutants/runs/NUMBER.log.cmd`` repeats
its last run.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - ``inhassoro_sca``
     - 1e9268e, eleven runs
     - 28 of 30
     - 19 of 20
     - 4, 31 and 107 (below)
   * - ``inhassoro_sca``
     - 05b57bf, twelve runs and three extra
     - 27 of 30
     - 19 of 20
     - 4, 21, 25 and 108 (below)
   * - ``inhassoro_sca``
     - c8164d6, twelve runs and three extra
     - 28 of 30
     - 19 of 20
     - 4, 21 and 108 (below)
   * - ``inhassoro_sca``
     - 5b95443, twelve runs and ten extra
     - 28 of 30
     - 19 of 20
     - 4, 22 and 108 (below)
   * - ``sca_hash_lane``
     - f6c6087, ten runs
     - 28 of 30
     - 18 of 20
     - four, in the remembered probes and the queue slot
   * - ``sca_hash_lane``
     - 47ad567 (the lane's RTL of 3a07709), twelve runs and three extra
     - 28 of 30
     - 18 of 20
     - four, in the remembered probes and the queue slot

The top's figures come from ``signoff run signoff/inhassoro_sca.toml --only
mutants -j 4 --out build/signoff/mutants-top`` on commit 1e9268e of this
branch, which took 420 s. The same check on the commit before it (168af0e),
with ten runs, drew the same mutants and gave the same figures and
survivors. In both runs three more mutants were proved to change no output
(one over all modules, two in control logic), and one of each draw was set
aside by rule.

Survivors at the top
~~~~~~~~~~~~~~~~~~~~

The run at 05b57bf (``make mutants-inhassoro_sca JOBS=2``, 1,020 s) drew a
different set. Survivor 4 is the mutation described below, and survivor 108
is the one numbered 107 there. Two are new:

- **Survivor 21** holds bit 2 of a lane's credit count at 0 in the test
  ``credits[lane] == 8`` of ``sca_top_credits`` (line 50). The count never
  exceeds 8, and a count of 4 to 7 with bit 2 cleared is 0 to 3, so the test
  gives the same value for every count the design reaches. No run can catch
  it.
- **Survivor 25** inverts ``final_release`` in ``pix_ready`` of
  ``sca_top_skid`` (line 115), so the 256th beat of a CTU is taken while the
  lanes still hold colors, and only the latency changes. The runs
  ``latency_tail`` and ``bank_fill`` now give ``+latency_limit=340``. Built by
  hand from a copy of the RTL with this mutation, ``latency_tail`` then fails
  at CTU 0 with 858 cycles and ``bank_fill`` with 753, and both pass on the
  RTL. A sign-off mutant run with the limit in place has not been made at
  this commit.

The run at c8164d6 (``make mutants-inhassoro_sca JOBS=3``, 692 s) drew
survivors 4, 21 and 108 again. Its mutant 22 held ``&single_next`` at 0 in
the one-color release of ``sca_top_skid``, and ``+test=flat
+cycles_limit=256`` caught it.

The run at 5b95443 (``signoff run signoff/inhassoro_sca.toml --only
mutants -j 2``, 1,065 s) drew survivors 4 and 108 again, and its survivor 22
is the credit-count mutation of survivor 21 above. Its one mutant in the
two-color release held ``!pix_data[487]`` at 0 in ``pixel_more`` of
``sca_top_skid``, and ``+test=bank_fill +latency_limit=340`` caught it.
Removing the limit of beat 224 on the second color is not caught by any
run: ``pair_late`` then still passes at 332 cycles for its worst two-color
CTU (run record *Two-color release of the last beat*), since that limit is
a margin of the latency bound rather than what holds it.

The text below is that of the run at 1e9268e.

None of the three survivors can change a port under stimulus that the
specification allows, so no run was added for them. Each mutation was made by
hand in a copy of the RTL under ``build/mutants/``, and the bench was built
from each copy with Verilator as shown above. Every copy passes all eleven
runs. Eight more runs were made with other seeds and stall rates:
``enc_reset`` with ``+seed=8 +pix_gap=25 +dec_stall=30``, ``+seed=2
+dec_stall=90``, ``+seed=5 +dec_stall=50`` and ``+seed=6 +dec_stall=70
+pix_gap=50``, ``core_reset`` with ``+seed=4 +dec_stall=60`` and ``+seed=9
+pix_gap=40 +dec_stall=20``, ``skid_reset`` with ``+seed=3 +dec_stall=80``,
and ``backpressure`` with ``+seed=7 +dec_stall=90``. In all 19 runs a
monitor bound into the testbench, which is not kept in the repository,
recorded ``pix_ready`` in every core cycle and ``dec_valid`` and
``dec_data`` in every encoder cycle. For each copy the record equals that of
the unmodified RTL in all 19 runs. The same monitor counted the cycles in
which each mutation can act:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Condition counted
     - Cycles in 19 runs
   * - 4
     - Read side held, pointer not being cleared, FIFO not empty
     - 18, three or four in each run with an encoder reset
   * - 31
     - Last cycle of a core reset with ``accept_enable`` high
     - 0 of 27 last cycles
   * - 107
     - Four lanes complete for a set whose features have not arrived
     - 0 of 250 CTUs, the features always at least 78 cycles ahead

**Survivor 4** holds ``!held`` at 1 in ``load`` of ``sca_top_fifo_read``
(line 24). The read pointer can then move while the read side is held.

#. Outside a reset ``held`` is 0, so ``load`` is unchanged.
#. While ``held`` is 1, the output register is cleared before ``load`` is
   looked at, so ``dec_valid`` and ``dec_data`` are the same as in the
   design. Only the read pointer can differ, and only in cycles in which it
   is not being cleared (``read_reset`` and ``write_reset_enc`` not both 1)
   and the FIFO is not empty.
#. In a core reset, ``read_reset`` rises one encoder cycle after
   ``write_reset_enc``, and the pointer is cleared from then on. When
   ``write_reset_enc`` falls, ``read_reset`` stays 1 for one more cycle, but
   the write side has left reset with its pointer at 0 and writes nothing
   while it waits, so the FIFO is empty. The pointer can therefore move only
   at the start of an encoder reset, from the cycle in which the
   synchronized ``enc_rst_n`` falls until ``write_reset_enc`` rises, and it
   then passes words that are already in the FIFO.
#. The moved pointer reaches the write side through a two-flop
   synchronizer on ``core_clk``. The synchronized encoder reset takes the
   same kind of path, and it starts one encoder cycle earlier, because the
   pointer first moves at the encoder edge after the one at which ``held``
   rises. An encoder cycle (1.25 ns) is longer than a core cycle, so the
   write side sees the moved pointer no earlier than the edge at which its
   ``write_reset`` rises. From that edge on the write side is not running,
   and the merge drops every word without looking at ``full``. So the write
   side writes exactly the words that it writes in the design.
#. Both pointers are then cleared while the write side is in reset, as in
   the design. The write side leaves reset on its own pointer, not on the
   read pointer, so from the clear on the two hold the same state.

In silicon a synchronizer that resolves one cycle late could let the write
side see the moved pointer for one cycle while it still runs. The merge can
then write one more word of the CTU that the reset cuts, a word that the
reset loses anyway.

**Survivor 31** holds ``rst_n`` at 1 in the logic of the ``pix_ready``
register of ``sca_top_skid`` (line 61). In reset the register then loads
``reset_early_n && accept_enable && (count_next != 2)`` instead of 0.

#. ``reset_early_n`` is the output of the core reset synchronizer and
   ``rst_n`` is the same signal one register later. While ``rst_n`` is 0,
   ``reset_early_n`` is also 0 in every cycle but the last, so the two
   designs differ at most in the last cycle of a reset.
#. ``accept_enable`` is ``lanes_ready && tree_ready``. Both are registers
   that ``rst_n`` clears at the first edge of the reset and that are set
   again only after it ends (``tree_ready`` after the 64-cycle tree fill).
   From the second cycle of a reset on, ``accept_enable`` is therefore 0,
   and the mutated register loads 0 as well.
#. The last cycle of a reset is also its second or later cycle unless the
   synchronized reset is one cycle long. That needs a pulse of about one
   cycle at ``core_rst_n``, which the specification forbids (at least 8
   cycles of both clocks) and which the testbench refuses.
#. At power-up the register may start high, but ``pix_valid`` is low in the
   initial reset and no beat can be taken.

The run ``skid_reset`` was written while this survivor was read as a skid
buffer that keeps its beats through a core reset. The case fills the
tree-write queue behind a walk, so that two more tree writes wait in the skid
buffer when the reset comes, and each of them changes every decision if it
outlives the reset. With the whole reset of ``sca_top_skid`` removed in a copy
of the RTL, all eleven runs still pass. The decoder is combinational, and in
reset it finds full credits, no open CTU, no busy set and an empty queue, so
it pops the head beat in every reset cycle. The queue, which is in reset,
drops the writes, and the channel registers send nothing. In ``skid_reset``
the skid buffer is empty two cycles after ``rst_n`` falls. The run does
catch a tree-write queue whose reset is lost, which the other ten runs miss.
With the reset of the queue's count removed, or that of its whole pointer
block, the 16 writes still queued fall due after two walks, and
``skid_reset`` fails at node 0 of CTU 4:

.. code-block:: text

   BENCH FAIL at core cycle 2113: CTU 4 (ctu_id 4), word 0 received: node 0 wrong, got 10070d00 (ctu_id 4 node 0 pal 1 bc 1 ts 1 sat 0 count 26 last 0 rsv 0), expected 10000d00 (ctu_id 4 node 0 pal 0 bc 0 ts 0 sat 0 count 26 last 0 rsv 0)

**Survivor 107** inverts ``done_delay[16]`` in the logic of ``ft_done`` of
``sca_stats`` (line 313). Out of reset ``ft_done`` is then 1 in every cycle
but the one that should carry the pulse.

#. The top uses ``ft_done``, registered once, only in ``sca_top_sets``. Each
   pulse marks the features of the set that ``stats_set`` names and toggles
   ``stats_set``. Under the mutant both sets are marked again within three
   cycles of being cleared.
#. A mark acts only through ``results_complete``, which also needs the set
   busy and word 21 from all four lanes for that set.
#. In the design the features of a CTU are always marked first.
   ``ft_done`` leaves ``u_stats`` a fixed 22 cycles after ``in_last`` at its
   pins. Each lane gets the same ``in_last`` three cycles later, through the
   forward registers of ``u_stats`` and of the top, and sends word 21 at the
   end of its 90-cycle scan, about 98 cycles after the last entry reaches
   it. A lane stall only delays it. An aborted CTU ends with ``in_last`` in
   the same way.
#. A mark is cleared only when its set retires. The next CTU of that set
   opens after that, and its lanes cannot send word 21 within three cycles
   of opening. So in both designs the features of a set are marked whenever
   its lanes complete, and ``walk_start`` and ``retire`` are the same in
   every cycle.

Survivors in the lane
~~~~~~~~~~~~~~~~~~~~~

One mutant that survived the lane's sign-off run at f6c6087 marked a gap in
the stimulus rather than invisible behaviour. It holds the write enable of
parked entry 4 (``g_parked[4].entry_write`` in ``sca_lane_update``) at 1.
The entry then adds a matching color's pixels whenever its clock gate opens,
also when the color's group is held back behind an older colliding color of
the same group, so those pixels are counted twice. The ``parked_replay`` run
was added for it. The mutation was made by hand in a copy of the RTL, and the
bench was built from it with Verilator as shown above. With the enable of
entry 4 held at 1, ``parked_replay`` fails at the node 0 word of CTU 0 and
the other nine runs pass. Holding the enable of any one of the other six
entries at 1 also fails ``parked_replay``, and for entries 0 and 6 it fails
``collide`` as well. The unmodified RTL passes all ten runs. A run of
``signoff run signoff/sca_hash_lane.toml --only mutants -j 4`` on the same
RTL with the ten runs draws this mutant again (as number 22) and
``parked_replay`` catches it. That run catches 28 of the 30 mutants drawn
over all modules and 18 of the 20 in control logic. Its four survivors are
in the remembered probes and the queue slot, as described above.

Coverage
--------

Sign-off's coverage check builds the testbench with line coverage and runs
every entry of the design description's plusargs. Over all runs together, each
level must reach 90% of the lines of its RTL and 90% of its branches, which
are both arms of every ``if`` and ``?:`` and every ``case`` item. The
partitions are measured on their instances in the same runs (``dut.u_lane0``
and ``dut.u_stats``), and the instances of one module count as one. Code in
constant functions, or switched off by a parameter, is not counted.

You run the check on every level with ``make coverage``, or on one level with
``make coverage-LEVEL``. Each level takes about 45 s with ``JOBS=3``, and CI
runs the three levels side by side. What no run reached is listed in
``build/signoff/coverage-LEVEL/coverage/uncovered.txt``.

Results
~~~~~~~

These figures come from ``make coverage-LEVEL JOBS=3`` on commit 85e7787,
with the nine runs that the design description held then, all of the above
but ``parked_replay``. No ``[[coverage.exclude]]`` entry is
configured at any level.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Points not counted
   * - ``sca_hash_lane``
     - 610 of 610 (100%)
     - 159 of 159 (100%)
     - 1
   * - ``sca_stats``
     - 200 of 200 (100%)
     - 89 of 89 (100%)
     - 14
   * - ``inhassoro_sca``
     - 1,231 of 1,231 (100%)
     - 435 of 436 (99.8%)
     - 24

The one arm that no run reaches is the ``else`` of the ``if`` on line 33 of
``sca_top_fifo_write.sv``. There the write side of the output FIFO is out of
reset but keeps its pointer held, because the read side has not yet been seen
in reset or the pointer has not yet been cleared. This happens only when a
reset ends before the write side's reset has crossed into ``enc_clk`` and
come back, which needs a core reset of 6 core cycles or less, or an encoder
reset of 3 encoder cycles or less. The
Interface specification requires at least 8 cycles of both clocks, which is
10 core cycles or 8 encoder cycles at the run's periods, and the testbench
refuses a shorter reset. These widths were found with a simulation of the
output FIFO alone, which is not kept in the repository. It applied ten resets
of each width, spread over every phase of the two clocks, from 3 to 12 core
cycles and from 3 to 10 encoder cycles, with words written and read
throughout.

The arm is left uncovered rather than excluded. An exclusion matches the text
of a source line, so it would also take out the covered arm of the same
``if``, and the level passes without it.

Four-state reset simulation
---------------------------

Verilator starts every register at a value, so it cannot show a register
that reset never reaches. The four-state simulation runs the top RTL in
Icarus Verilog 13, with every register unknown at power-up, the macro models
filled from ``$urandom`` and the kit's model of ``ICGx1_ASAP7_75t_R``. You
run it with ``make four-state`` (``scripts/four_state_reset.sh``). It builds
in ``build/fourstate/`` and takes about a minute.

The testbench (``tests/four_state/four_state_tb.sv``) runs ``core_clk`` at
1.0 ns and ``enc_clk`` at 1.25 ns, started 0.337 ns late. ``scan_en`` and
``scan_in`` are 0. Pixel beats carry random colors in full CTUs of 256
beats.

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
   * - Power-up
     - Both reset pins low for 16 ``enc_clk`` cycles, then released. A beat
       is offered in the first core cycle after release and ``dec_ready`` is
       high from the first encoder cycle after release. Two CTUs and half of a
       third follow.
   * - Core reset
     - ``core_rst_n`` alone low for 20 ns in mid-CTU, then a beat offered in
       the first cycle after release and one more CTU.
   * - Encoder reset
     - ``enc_rst_n`` alone low for 16 cycles once 40 more words have left,
       with pixels still flowing and ``dec_ready`` high in the first cycle
       after release. Three more CTUs and 1,200 quiet cycles follow.

From the eighth ``enc_clk`` cycle of the power-up reset to the end, the run
fails on any of these:

- ``pix_ready`` or ``scan_out[5:0]`` unknown at a falling edge of
  ``core_clk``
- ``dec_valid``, ``scan_out[6]``, or ``dec_data`` while ``dec_valid`` is 1,
  unknown at a falling edge of ``enc_clk``
- a beat not taken within 2,000 cycles (the remaining beats of that step
  are skipped, so that every reset is still applied)
- no decision word at all, or none after the encoder reset

Icarus 13 cannot elaborate the RTL as written, so the script first tries and
prints every line that Icarus rejects. It then reads the same files with
yosys (``read_slang``, ``proc``, ``flatten``), writes them out without
optimization or cell mapping, and simulates that. Every register stays a
register that starts unknown. Note that an ``if`` on an unknown condition
becomes a multiplexer with an unknown select, which is more pessimistic than
the RTL's ``if``.

.. list-table::
   :header-rows: 1

   * - RTL file and lines
     - Icarus 13 message
   * - ``sca_lane_issue.sv`` 121, 249, 286
     - A reference to a net or variable is not allowed in a constant
       expression (loop variable as an array index)
   * - ``sca_top_counts.sv`` 57, 58
     - The type of the variable doesn't match the context type
   * - ``sca_top_counts.sv`` 101, 102, 105
     - A reference to a net or variable (``set``) is not allowed in a
       constant expression
   * - ``sca_top_fifo_storage.sv`` 20, 29; ``sca_top_tree_queue.sv`` 53,
       66 to 68; ``sca_top_skid.sv`` 45
     - A reference to a net or variable (``index``) is not allowed in a
       constant expression
   * - ``sca_top_walker.sv`` 85, 224, 333
     - Subroutine ports with unpacked dimensions are not yet supported,
       then "Array node_copy needs an array index here"

Icarus also prints "constant selects in always_* processes are not fully
supported" for lines of ``sca_lane_issue.sv``, ``sca_lane_merge.sv``,
``sca_lane_scan.sv``, ``sca_lane_tables.sv``, ``sca_lane_update.sv``,
``sca_top_node_eval.sv`` and ``sca_top_skid.sv``. These are warnings only.

Results
~~~~~~~

``make four-state`` at commit 05b57bf passes in 45 s. No output is unknown
at any checked edge, and each step takes beats and gives words:

.. list-table::
   :header-rows: 1

   * - Step
     - Beats taken, in all
     - Words out, in all
     - First beat taken after release
   * - Power-up
     - 640
     - 170
     - 72 cycles
   * - Core reset, asserted at 170 words (3,148 ns)
     - 896
     - 170
     - 72 cycles
   * - Encoder reset, asserted at 210 words (4,571.5 ns)
     - 1,664
     - 465
     - taken without a stop

The run ends after 9,031 core cycles with ``FOUR-STATE PASS``. The lane's
issue stage qualifies the block numbers of its last-free-block test with
their valid bits, so the test reads no register that reset leaves unknown.

The check was shown to fail on an unknown output with a copy of
``sca_top_fifo_read.sv`` in ``build/fourstate/`` whose output register has
no reset for ``dec_valid``. That run reports ``dec_valid is x`` at every
encoder cycle from 10.337 ns until ``dec_ready`` clears it, and ends with
``FOUR-STATE FAIL``. You can repeat it with
``scripts/four_state_reset.sh --replace FILE``, which uses ``FILE`` in place
of the RTL file of the same name.

``make four-state-eco`` runs the same check on the ECO revision's sources
(``make eco-source``), each of its files given with ``--replace``; an empty
source folder fails it.

Scan shift simulation
---------------------

The scan shift simulation checks every chain of every level on its placed
netlist. You run it with ``make scan-shift`` (``scripts/scan_shift.py``),
which needs ``11_place.odb`` and ``scan_chains.txt`` of each level. For each
level the script writes the netlist from ``11_place.odb`` with OpenROAD's
``write_verilog`` into ``build/scanshift/LEVEL/`` and simulates it in Icarus
with the kit's cell models and the macro models of the project. The kit has
Verilog models of RVT cells only, so the script models each LVT and SLVT
cell by a module that instantiates its RVT twin, which has the same function.
The three levels run in parallel, one thread each.

The testbench (``tests/scan_shift/scan_shift_tb.sv``) holds ``scan_en`` at 1
and runs both clocks at 10 ns, with ``enc_clk`` 3 ns behind. Every functional
input is tied low. Each chain of length L gets L + 256 random bits at
``scan_in``, changed on the falling edge, and ``scan_out`` is sampled on the
falling edge. After L cycles the bits must come out in the same order. An
``SDFH`` flop has only ``QN``, so the stitched chain inverts once per flop,
and a chain of odd length returns the pattern inverted. A chain fails on any
wrong or unknown bit. It then reports the length and polarity at which the
pattern does come out, or that it comes out at none.

At the top, the partitions are replaced by modules with their ports only,
because the top's chains 5 and 6 never pass through them and the partitions'
chains are checked on their own netlists. This keeps the top run short. With ``--with-partitions`` the script simulates the top with
the partition netlists and checks all seven chains at the top pins.

Results
~~~~~~~

Every chain passes on the placed netlists. The run times are wall-clock
times for each level, netlist writing and compiling included, with the three
levels sharing the machine with other jobs.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Pattern out
     - Result
     - Run time
   * - ``sca_hash_lane``
     - ``scan_in`` to ``scan_out``
     - ``core_clk``
     - 4,123
     - inverted
     - pass
     - 375 s
   * - ``sca_stats``
     - ``scan_in`` to ``scan_out``
     - ``core_clk``
     - 6,307
     - inverted
     - pass
     - 985 s
   * - ``inhassoro_sca``
     - 5
     - ``core_clk``
     - 7,007
     - inverted
     - pass
     - 848 s
   * - ``inhassoro_sca``
     - 6
     - ``enc_clk``
     - 45
     - inverted
     - pass
     - 848 s

The check was shown to fail on a broken chain with a copy of the lane's
netlist in ``build/scanshift/`` in which the ``SI`` pin of the 2,001st scan
flop was left unconnected. You can repeat it with
``--netlist sca_hash_lane=FILE``:

.. code-block:: text

   scan-shift: sca_hash_lane: chain 0 FAIL, 126 of 257 bits wrong (first at cycle 4123), 257 unknown
   scan-shift: sca_hash_lane: chain 0 passes the pattern at no length
   SCAN-SHIFT FAIL (sca_hash_lane)

The simulation has no timing, so it checks the order and polarity of each
chain, not hold times on the shift paths. Those are left to sign-off's timing
in the ``shift`` mode. The top chains 0 to 4 through the top's own wiring are
checked only with ``--with-partitions``, which was not run.

ECO revision
------------

This section applies to the ECO revision only. Its RTL, model, bench and case
changes are the patches in ``eco/eco2/``. ``make eco2-source`` copies
``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` into ``build/eco2/src/``
and applies the patches there, and ``make eco2-check-cases`` checks the
copy's cases against the copy's model. The ECO 2 runs below were made on
that copy with design descriptions that named it. The ECO revision's
``sca_stats`` is now built and signed off from the copy with both ECOs
(section "Dither tolerance"), whose ``sca_stats`` RTL is the same, and
``designs/sca_stats_eco.json`` holds the eleven base runs and one run of the
``edge_rule`` case.
The patched bench takes ``+cases=DIR`` (default ``tests/cases``), so the new
runs read their case from the copy. The ten base runs read ``tests/cases``
and leave ``EDGE_RULE`` at its reset value, which must give the base
revision's words.

The ``edge_rule`` case reads the features back through probe trees (section
"Feature probes"). Its images are gray boxes, lines of one to three pixels,
single-pixel texture, soft steps whose first pixel differs from its left
neighbour by exactly the neighbour threshold or one more, and black pixels
next to white ones. Over the CTUs with the rule on and a threshold below
1023, every place in the row segment (pixel 0, the joint pixels 3 and 4, pixel
7 and the inner pixels) holds sharp pixels with neither, one and both
neighbours flat, as far as the segment allows, and pixels 0 and 7 hold sharp
pixels whose neighbour across the segment edge is not flat. The generator
stops when a class is missing, and prints the counts for each CTU.

.. list-table::
   :header-rows: 1

   * - CTUs
     - Probe
     - What they cover
   * - 0 to 4
     - sharp
     - One image with the rule off after reset, on with thresholds 0, 1023
       and 6, and off again with threshold 6
   * - 5, 6
     - sharp
     - Thresholds 0x155 and 0x2AA, so that each threshold bit matters both
       ways
   * - 7, 8
     - sharp
     - Idle cycles after every sixth beat, all of them first beats, and the
       rule and the sharp threshold written between the two beats of a
       segment in CTU 7, which take effect only in CTU 8
   * - 8 to 10
     - sharp
     - The rule turned off and on again by writes between beats 254 and 255,
       with the next CTU following at once
   * - 11, 12
     - sharp
     - A CTU aborted after a first beat whose pixel 3 is pending in every
       quadrant, then a CTU that starts with a flat row segment
   * - 13 to 15
     - run
     - Neighbour threshold 160 above sharp threshold 24, so that runs pass
       the rule, join through a confirmed pixel 3 and stop at one that is not
       confirmed. CTU 14 holds back every second beat, and CTU 15 has the rule
       off.
   * - 16
     - flat
     - Flat counts with the rule on
   * - 17 to 19
     - sharp
     - A core reset after a first beat whose pixel 3 is pending, then the
       rule off after the reset and on again

CTUs 11 and 17 are cut and give no words. The ECO design descriptions run the
case once, with ``+seed=5 +pix_gap=40 +dec_stall=30``, beside the eleven base
runs, because a bench holds twelve runs at most. The same case without
stalls was run by hand for the fault checks below.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, top, 12 runs on the ECO copy (eleven base runs and
       ``edge_rule`` with stalls)
     - pass, 16 of 16 items
   * - Bench, ``sca_stats``, the same 12 runs
     - pass
   * - Bench, top, the base revision's runs
     - pass, unchanged
   * - ``edge_rule`` on the base RTL with the patched bench
     - fails at the node 0 word of CTU 1, as it must
   * - Faults made by hand in the ECO copy, 15
     - each fails ``edge_rule`` with and without stalls, and the ten base
       runs of that time pass
   * - Mutants of ``sca_stats`` on the ECO copy
     - 28 of 30 and 19 of 20 in control logic
   * - Coverage of ``sca_stats`` on the ECO copy
     - 219 of 219 lines and 101 of 101 branches

The bench, mutant and coverage figures come from ``signoff run`` with
``--only design,bench``, ``--only mutants`` and ``--only coverage``, ``-j 4``,
with a configuration that names the ECO design description of its level.
The faults were made in copies of the patched RTL and built with Verilator as
shown above. They are: the confirmed pixel not joined into runs, not added to
the sharp count, or added on the first beat as well, the right neighbour of
the pending pixel ignored, its left neighbour ignored, the neighbour outside
the segment judged on either side, pixel 3 of the first beat counted at once,
the pending bit and joint flag loaded in every cycle, the joint flag loaded on
second beats, the pending bit kept at beat 0, a strict compare, the vertical
difference ignored, ``EDGE_RULE`` applied at once, and bit 9 of the threshold
lost. The first is caught by the run probe (CTU 13), the fault applied at
once by CTU 7, the lost bit by CTU 2, and the others by CTU 1 or 3.

The three surviving mutants are not new. Two are in ``read_valid`` and one in
the holding register's clock gate, as described under "What is not covered".

Dither tolerance
~~~~~~~~~~~~~~~~

The revision that carries both ECOs is built by ``make eco-source``, which
copies the same four folders into ``build/eco/src/`` and applies the patches
of ``eco/eco2/`` and then those of ``eco/eco1/``. ``make eco1-check-cases``
checks that copy's cases against its model, and ``make eco2-source`` still
builds ECO 2 alone for its own physical stage. ECO 1 changes no bench file.
The design descriptions ``designs/sca_hash_lane_eco.json`` and
``designs/inhassoro_sca_eco.json`` name the combined copy, as does
``designs/sca_stats_eco.json``. ``make eco2-source`` and ``make
eco2-check-cases`` stay, so that ECO 2's cases are still checked without ECO
1's patches.

The ``dither`` case sends quadrants built from base colors and the nine
colors that differ from each in bit 0, 1 or 2 of one component. With the
tolerance on, a base color and its six neighbours in bits 0 and 1 are one
color, and its three neighbours in bit 2 stay colors of their own. The
generator stops unless, for each of the nine bits, a mask that treats that
bit the other way changes some count of a CTU with the tolerance on, and
unless masking after the seed instead of before it changes one as well.

.. list-table::
   :header-rows: 1

   * - CTUs
     - Tolerance
     - What they cover
   * - 0, 1
     - off, on
     - 6, 12, 20 and 30 base colors with all their neighbours, so a quadrant
       saturates with the tolerance off and not with it on. Before CTU 0 the
       register is written with bit 0 clear and every other bit set, and
       addresses 0x03, 0x06, 0x0A, 0x0E and 0x12 with bit 0 set
   * - 2
     - on
     - Seed ``0x1D2C3B4B``, whose low bits are set. Fifteen classes share one
       bank and home index, each sent in other low bits, so five are stored,
       seven parked and three refused. Every beat of another quadrant holds
       four colors of one class, which must merge in the beat
   * - 3
     - off
     - The same image back to back, the tolerance cleared between beats 254
       and 255 of CTU 2
   * - 4
     - on
     - The tolerance set after beat 100 of CTU 3, idle cycles after every
       fifth beat
   * - 5, 6
     - on, off
     - One class in all its low bits as the dominant color, read back
       through dominant probes
   * - 7, 8
     - off, on
     - A core reset with the tolerance staged in the lanes, then the
       tolerance set again

The lane's ECO bench runs ``dither`` with ``+seed=7 +pix_gap=20
+dec_stall=20`` beside the eleven base runs. The top's bench holds twelve
runs at most, so its twelfth run is ``eco_rules``, which sends the
``edge_rule`` CTUs and then the ``dither`` CTUs (ctu_id 20 to 28) with the
flat-neighbour rule on, with the stalls of the ``edge_rule`` run.

.. list-table:: Results at a0e74c3
   :header-rows: 1

   * - Check
     - Result
   * - Bench, lane, 12 runs on the combined copy (eleven base runs and
       ``dither``)
     - pass, 15 of 15 items
   * - Bench, top, 12 runs on the combined copy (eleven base runs and
       ``eco_rules``)
     - pass, 16 of 16 items
   * - ``dither`` and ``eco_rules`` on the ECO 2 copy without the lane patch
     - fail at the first CTU with the tolerance on, as they must
   * - Faults made by hand in the lane patch, 7
     - each fails ``dither`` with and without stalls
   * - Coverage of ``sca_hash_lane`` on the combined copy
     - 620 of 620 lines and 163 of 163 branches
   * - Mutants of ``sca_hash_lane`` on the combined copy
     - 28 of 30 and 18 of 20 in control logic

The faults are: the tolerance applied at once instead of at the next first
beat, the mask applied after the seed, the mask left out of the key but kept
in the merge compare, address bit 3 ignored, bit 1 of green kept, the staged
value kept through a core reset, and the enable read from bit 16. CTU 0
catches the first, the lost address bit and bit 16, CTU 2 the mask after the
seed, CTU 7 the staged value, and CTU 1 the others. The four surviving
mutants are those of the base lane's own run, in ``sca_lane_issue`` and
``sca_lane_update``, and no mutant of this draw falls in the patched lines,
which the hand-made faults cover instead.
