Reference model and test cases
==============================

The reference model (``model/sca_model.py``) computes, bit for bit, the
decision words that Inhassoro-SCA gives for a stream of beats. It follows the
Interface specification and nothing else. A stimulus is read in stream order,
and every CTU that ends without a framing error gives its 85 decision words in
node order 0 to 84. The hardware can send the words of one CTU in any order,
so the words of a CTU must be compared as a set. The model uses only the
Python standard library.

The test cases in ``tests/cases/`` are generated from the model by
``model/gen_cases.py``, and the synthetic screen content comes from
``model/workload.py``. Every case folder is generated, and you must not edit
it by hand.

What the model computes
-----------------------

For each CTU the model takes the configuration that stands at its first beat,
then computes the figures below in the order in which the hardware produces
them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Interface section
   * - Framing
     - Which CTUs give decisions, and their ``ctu_id``
     - Beat format, Framing errors
   * - Configuration
     - Seed, thresholds and the 64 tree nodes in force for the CTU
     - Configuration registers
   * - Color counts
     - 22 count words per lane, by the sequential procedure, with
       ``NUM_BANKS`` of 4 or 2
     - Color counts
   * - Block features
     - 85 feature words of 28 bits
     - Block features
   * - Tree walk
     - Palette, block-copy and transform-skip enables of each node
     - Decision tree
   * - Decision words
     - 85 words per CTU with ``last_of_ctu`` at 0
     - Decision word

Resets are events in the stimulus. A core reset closes the open CTU without
decisions and returns the seed, the thresholds and every tree node to their
reset values. An encoder reset changes no state of the model. It only makes
earlier CTUs optional in the expected output, as described under Case files.

Readings of the interface
~~~~~~~~~~~~~~~~~~~~~~~~~

The model makes the following choices where the Interface specification
leaves room. Each is the simplest reading of its text.

- Every configuration write, tree writes included, takes effect at the first
  CTU whose first beat follows it in the stream. The tree-write queue and its
  hold on ``pix_ready`` change timing only, so the model does not model them.
- After the 17th tree write of a CTU, the CTU stays open until it would have
  ended (beat 255, a ``first`` beat or another framing error). Its remaining
  pixel beats are consumed, and every later tree write inside it is dropped.
  The ``malformed`` case sends an 18th write to check this.
- A CTU ended by a framing error is closed at the offending beat. Tree writes
  that follow are not counted against it.
- ``ctu_id`` is taken from beat 0 alone. The ``ctu_id`` of later beats and the
  tag bits of configuration and reserved beats are ignored.
- A pixel beat with both ``first`` and ``last`` starts a CTU that ends at once
  with ``last`` before beat 255, so it is discarded.
- Unused data bits are ignored: bits 31:30 of ``HASH_SEED``, bits 15:10 and
  31:26 of ``EDGE_THRESHOLD`` and bits 31:28 of a tree node. Writes to 0x02
  to 0x0F have no effect on the decisions. In the ECO revision the model
  decodes ``DITHER_TOLERANCE`` at 0x02 and ``EDGE_RULE`` at 0x03
  (*Interface*, section "ECO revision"). With the tolerance on, it counts the
  colors of each quadrant with bits 1:0 of every component cleared and
  computes the features from the colors as received.
- Once all 16 blocks of a quadrant are saturated, its pixel counts freeze too,
  so its dominant count is the largest pixel count reached by then.
- After a core reset no CTU is open, so the rest of a CTU cut by the reset is
  dropped as pixel beats without ``first``. Configuration written before the
  reset is lost, even where it still waited in the tree-write queue.

Case files
----------

Each case folder holds ``stimulus.hex``, ``expect.hex`` and a one-line
``README``. Both hex files are read with ``$readmemh`` and hold nothing but
hex digits.

A line of ``stimulus.hex`` has 128 hex digits (512 bits). Bits 511:504 are
the operation and the other bits are zero unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Op
     - Action
     - Argument
   * - 0x00
     - Send a beat, ``pix_valid`` high until it is accepted
     - Bits 489:0 are ``pix_data``
   * - 0x01
     - Hold ``pix_valid`` low
     - Core cycles, bits 31:0
   * - 0x02
     - Hold ``core_rst_n`` low in mid-traffic
     - Core cycles, at least 10 (8 cycles of ``enc_clk``)
   * - 0x03
     - Hold ``enc_rst_n`` low in mid-traffic
     - Encoder cycles, at least 8
   * - 0x04
     - Wait until every expected CTU so far has been received or given up
     - Number of ``expect.hex`` lines before this point
   * - 0xFF
     - End of stimulus
     - Number of ``expect.hex`` lines

The arguments of ops 0x04 and 0xFF are given for convenience, and a testbench
that counts CTUs on its own can ignore them.

A line of ``expect.hex`` describes one CTU in output order. It holds 2 hex
digits of flags and then 85 decision words of 8 hex digits each, node 0
first. ``last_of_ctu`` is 0 in every expected word, because the testbench
checks it on the 85th word received. Flag bit 0 marks a CTU that can be lost
whole or in part because of a reset. The testbench then accepts it missing,
or any subset of its correct words without ``last_of_ctu``. A CTU is marked
when its first beat comes before a reset op and no drain op lies between its
last beat and the reset. A CTU cut by a core reset never completes, so it has
no line at all.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - CTUs
     - What it covers
   * - ``workload``
     - 40
     - Desktop capture: 24 text and interface CTUs, 8 flat or gradient, 8
       photographic with more than 128 colors in every quadrant. A tree that
       uses every feature and reaches depth six (and a seventh level that must
       not be read), a threshold write before CTU 16 and a seed write before
       CTU 28. ``ctu_id`` runs to 39.
   * - ``backpressure``
     - 12
     - Mixed content for the testbench's own ``pix_valid`` gaps and
       ``dec_ready`` stalls.
   * - ``flat``
     - 16
     - One-color CTUs back to back, which must run at 256 cycles per CTU; the
       bench run checks it with ``+cycles_limit=256``.
   * - ``config``
     - 12 (1 discarded)
     - Seed and threshold writes one beat after the first beat of CTU 2, while
       every lane still probes 12 colliding colors from the end of CTU 1. CTUs
       2 and 3 carry the same pixels, and only CTU 3 saturates under the new
       seed. A tree write in the middle of CTU 4 (CTU 5 has the same pixels), a
       full 64-node reload between CTUs 5 and 6, ten tree writes at the end of
       CTU 7 and ten in the first 100 beats of CTU 8, and 17 tree writes inside
       CTU 10, which is discarded.
   * - ``collide``
     - 8
     - Quadrants of 64, 96, 127, 128, 129, 150, 200 and 1024 random distinct
       colors. Crafted quadrants with 12 colors on one home index (a full
       overflow buffer without saturation), 16 on one home index (four
       saturated blocks), both limits met together, and 24 colors crowding
       four home indices. A quadrant whose 16 blocks all saturate and whose
       dominant count then freezes, parked colors that keep counting, and the
       same 16 colors in every quadrant (node 0 reports 64).
   * - ``parked_replay``
     - 2
     - In every quadrant, five colors on one home index and seven more of it
       parked, which tie for the dominant count. Each parked color is sent
       once, one to three slots behind a new color of another bank that
       collides at its own home index, so that its group is replayed.
   * - ``conflict``
     - 7
     - Beats whose four distinct colors fall in one bank, two and two, three
       and one, and two, one and one, eight colors of one bank in turn (every
       read meets a write in flight), merged equal colors, and a different
       pattern in each lane.
   * - ``malformed``
     - 11 (5 discarded)
     - Every framing error of the interface, reserved kinds between and inside
       CTUs, pixel beats without ``first`` between CTUs, tag bits on a
       configuration beat, writes to unlisted addresses and unused data bits,
       a threshold write inside a discarded CTU, and ``ctu_id`` 63 with other
       ids on its later beats.
   * - ``core_reset``
     - 10 (2 cut)
     - A core reset at beat 120 with two CTUs still in flight, then a
       one-color CTU at once and a text CTU, both decided by the reset tree
       (all enables 0). A second core reset at beat 50 is followed by the rest
       of the cut CTU, which must be dropped.
   * - ``enc_reset``
     - 10
     - An encoder reset at beat 150 of CTU 4 with three CTUs in flight, the
       rest of CTU 4 sent after it, and a second encoder reset with nothing in
       flight. The configuration must survive both.
   * - ``skid_reset``
     - 6
     - Sixteen tree writes fill the queue behind the walk of CTU 1, and two
       more wait in the skid buffer when a core reset comes. Four CTUs
       follow, the first offered at once, all decided by the reset tree.
       Every one of the 18 writes changes every decision if it outlives the
       reset, and the queued ones would fall due at CTU 4.
   * - ``stream_limit``
     - 12
     - Every lane crosses 112 and 128 stored colors with four new colors a
       beat, in one bank, four banks or two and two, with and without idle
       cycles between beats, and sends every color placed after the 112th
       again in a late block of its own. Then colors probing past five
       occupied entries at the full table, seven parked colors meeting new
       colors at probe 4, and two new colors of different banks that race
       for the seventh parked place.
   * - ``stream_flip``
     - 8 (2 discarded)
     - CTUs that end with colors still at probe 4 or colliding, each followed
       at once by a CTU that opens with the same colors, a CTU whose last
       block saturates at pixel 1 of beat 198, and two CTUs of 128 colors
       cut after 40 and 36 beats, whose beats open the CTU after them.
   * - ``bank_fill``
     - 1
     - One background color per quadrant for 224 beats, then 128 new colors
       of one bank of each lane at random home indices in the last 32 beats.
       The bank fills, seven colors park and the rest are refused.
   * - ``latency_tail``
     - 18
     - Nine CTUs back to back under a tree of depth six, each with 16 tree
       writes that keep that depth. In six CTUs every lane ends with 16 beats
       of four colors of one bank that each probe five entries, as hits at
       probe 4, parked hits, refused new colors or, in beat 255 of one CTU, new
       colors that park. Two diagonal gradients and a CTU of 60 random colors
       per quadrant follow. Seven CTUs with the same tails run under a chain
       tree whose root leads to node 3 alone, so that walks skip nodes 1 and 2,
       and under a tree whose root splits into two chains of that depth. The
       last of them carries 16 tree writes, which fill the queue, and the CTU
       after it sends a tree write between beats 254 and 255 and four colors in
       beat 255 that park after five probes. A CTU of 60 random colors ends the
       case.
   * - ``single_tail``
     - 8
     - Four pairs under a tree of depth six. The first CTU of each pair ends
       with the probe-4, parked, refused or mixed tails of ``latency_tail``
       in every lane; the second holds one color per quadrant for 255 beats,
       and beat 255 brings four new colors of that color's home, which store
       at probes 1 to 4. The top takes that beat without waiting for the
       lanes.
   * - ``bank_split``
     - 8
     - Quadrants of two colors in different banks, the left 16 columns one
       and the right 16 the other, at the reset configuration. Every beat is
       one color and every color is found at probe 0. Run with
       ``+cycles_limit=256``.
   * - ``bank_four``
     - 8
     - Quadrants of one color in every bank, every color in every beat, so
       no beat has a bank conflict. The top waits before beat 255 here.
   * - ``spread_tail``
     - 17
     - Under a tree of depth six, CTUs whose quadrants keep at most one color
       a bank, in beats of one or several colors, the last new colors in
       beats 250 to 254, and whose beat 255 brings four colors of one home
       that store at probes 1 to 4. Each follows a CTU with a probing tail, a
       discarded CTU or one of its own kind.
   * - ``clash_tail``
     - 19
     - Under the same tree, CTUs whose quadrants keep at most one color a
       bank until a beat from 240 to 254, after which their colors share the
       home of a stored color and probe as deep as they can, ahead of a beat
       255 whose last color probes the fifth entry. The last three run under
       a hash seed.
   * - ``pair_tail``
     - 19
     - Under the same tree, CTUs whose quadrants hold two colors of one bank
       and home in beats of one color, the second first at beats 1 to 223 and
       stored at probe 1, with a beat 255 of four colors of that home that
       store at probes 2 to 4 and park. They follow probing tails, discarded
       CTUs or their own kind, two of them under a hash seed. The top takes
       their beat 255 at once.
   * - ``pair_late``
     - 19
     - As ``pair_tail``, with the second color first at beats 224 to 254, so
       that the top waits before beat 255.

The quadrants of ``stream_limit`` and ``stream_flip`` and the lane tails of
``latency_tail`` are planned color by color: each color is drawn for a bank
and home index under the reset seed, so that it stores, hits, parks or is
refused at a chosen probe. The model records the outcome, the probe and the
stored count of every pixel, and the generator stops with an error when a
planned quadrant does not give the outcome it was drawn for.

The workload is drawn from a fixed seed. Text CTUs have light or dark themes,
glyphs with soft edges on both sides of every stroke, and in some cases
several text colors and a highlighted line. Interface CTUs have window edges,
title bars, buttons, icons of 4 to 9 colors and scroll bars. Photographic CTUs
are smooth color fields with per-pixel noise. The generator uses its own
random number generator, so the cases do not depend on the Python release.

Running
-------

You regenerate every case from the repository root with
``python3 model/gen_cases.py``. It prints a summary for each case: the
stimulus lines and beats, the expected, optional and discarded CTUs,
distinct colors per quadrant against the counted ones, saturated quadrants,
the largest number of parked colors, and how many nodes get each combination
of enables. ``python3 model/gen_cases.py --check`` regenerates into a
temporary folder and fails if ``tests/cases/`` differs, and you should run it
before you land a change to the model. You can name cases to build only those,
and ``--banks 2 --out build/model/banks2`` writes the cases for
``NUM_BANKS`` = 2 outside the repository.

To compare partition outputs, run the model on one case:

.. code-block:: sh

   python3 model/sca_model.py tests/cases/config
   python3 model/sca_model.py tests/cases/config --ctu 3
   python3 model/sca_model.py tests/cases/config --compare

The first two print, for each CTU, the 22 count words of every lane
(``cnt_index:cnt_value``, with ``s`` where ``cnt_sat`` is set) and the 85
feature words in hex. Discarded CTUs are listed without words. After an
abort a lane still gives the counts of the pixels it received (*Interface*,
section "Color-hash lane"), but no decision word depends on them, so the
model does not print them. ``--compare`` checks ``expect.hex`` against the
model.

Throughput estimate
~~~~~~~~~~~~~~~~~~~

The summary also gives two bounds on the input cycles of each CTU from its bank
loads, with one color per bank and cycle and no other stall. The in-order
bound makes every beat wait for its busiest bank. The buffered bound lets
colors queue without limit, so only the busiest bank over the whole CTU
counts. These are model estimates, not measurements.

.. list-table::
   :header-rows: 1

   * - Case
     - In order (mean, max)
     - Buffered (mean, max)
   * - ``workload``
     - 431, 742
     - 276, 416
   * - ``flat``
     - 256, 256
     - 256, 256
   * - ``conflict``
     - 821, 1024
     - 396, 1024

Anti-aliased text and horizontal gradients put up to four distinct colors in
one beat. A lane that stalls a whole beat on every bank conflict would
therefore exceed the specification's limit of 400 cycles per CTU on the
workload. The lane must absorb conflicts in its overflow buffer for the figure
to approach the buffered bound.
