Two-color release of the last beat
==================================

Since the one-color release (the run record *One-color release of the last
beat*), the top takes the 256th beat of a CTU at once only when every
quadrant of the CTU so far is one color. Every other CTU waits about 14
cycles for the lanes to go idle, also when it never probes: a CTU whose
quadrants are split into two colors in different banks (left 16 columns one
color, right 16 another) ran at 270 cycles per CTU against the 256 that the
requirements give for a CTU without bank conflicts.

Change
------

``rtl/sca_top_skid.sv`` alone changes. For each lane the skid buffer
follows whether every beat of its quadrant taken so far in the open CTU is
one color and the quadrant holds at most two colors, the second of which
first came before beat 224. The compares read the beat at the port: pixels
1 to 3 against pixel 0, and pixel 0 against the quadrant's first color and
its second, each held in a register. When this holds in every lane after
the 255th beat and no configuration or reserved beat came inside the CTU,
the last beat is taken at once; otherwise the wait is as before.

A lane's first color is stored at probe 0 of its empty set. The second is
stored at probe 0 too, or after one collision at probe 1 when it shares the
first color's bank and home, and that bank then remembers it at probe 1
for the rest of the CTU. Every later beat is one group that reads one
entry, so the beats still in the lane drain at the rate at which the last
beat follows them. The limit of beat 224 keeps the second color's collision
and the collisions of its next beats before its bank remembers it out of
the 24 or so beats that the skid buffer, the channel, the lane's FIFO and
its front end can hold ahead of the last beat. The rule compares raw
colors, so it holds for any hash seed, with either bank count and with the
ECO revision's color masks, which can only merge colors.

A first version followed each lane's colors by hash bank instead (up to
``NUM_BANKS`` colors, each in a bank of its own, with one hash shared by the
lanes). It was not kept, for three reasons seen in scratch runs. With every
pixel compared against every stored color it put 1,081 um2 of cells into
the top (3,924 to 5,267 um2 at synthesis, most of it in the 11 um input
strip, which held 959 um2 at placement). With one color a beat it still
added 401 um2, and the shared hash on the path to ``pix_ready`` left -321.9
ps of setup after repair at placement. And it hashed raw colors, while the
lane hashes the color with the seed and, in the ECO revision, after the
dither mask: ``clash_tail``, whose last CTUs run under a seed, missed the
latency bound at 356 cycles. The kept rule adds 98 um2 (``u_skid`` 568 to
666 um2, the top 3,924 to 4,024 um2 at synthesis) and meets timing after
repair at placement.

The lanes, ``sca_stats`` and their layouts are unchanged: synthesis of the
new RTL gave each partition the same netlist, so no partition stage ran
again.

Bench
-----

The new cases (``model/gen_cases.py``, both bank settings) run in the extra
benches:

- ``bank_split``: eight CTUs whose quadrants are split into two colors in
  different banks, one color a beat, with ``+cycles_limit=256``.
- ``bank_four``: eight CTUs with one color in each bank of every quadrant,
  every color in every beat. It runs without a cycles limit, since the top
  still waits there (below).
- ``spread_tail`` and ``clash_tail``: CTUs of colors in distinct banks
  whose last beats probe, behind probing tails and discarded CTUs, and CTUs
  whose late colors clash, both under a six-deep tree, with
  ``+latency_limit=340``.
- ``pair_tail`` and ``pair_late``: CTUs of two colors of one bank and home
  in one-color beats, the second color first at beat 223 or earlier, or at
  beats 224 to 254, whose last beats store four colors of that home at
  probes 2 to 4 and park, behind probing tails and discarded CTUs, with
  ``+latency_limit=340``.

Scratch builds (Verilator, the bench's flags, RTL copies outside the
repository) of the RTL before the change (55afb02) and after it; latency
in core cycles at ``dec_``, 4 banks:

.. list-table::
   :header-rows: 1

   * - Run
     - Before: latency, cycles per CTU
     - After: latency, cycles per CTU
   * - ``bank_split +cycles_limit=256``
     - 226, 270: ``BENCH FAIL``, 270 cycles per CTU exceeds the limit of 256
     - 227, 256
   * - ``bank_four``
     - 255, 270
     - 255, 270
   * - ``spread_tail``
     - 334, 635
     - 334, 635
   * - ``clash_tail``
     - 334, 411
     - 334, 411
   * - ``flat +cycles_limit=256``
     - 227, 256
     - 227, 256
   * - ``single_tail``
     - 333, 746
     - 333, 746
   * - ``latency_tail``
     - 334, 1,358
     - 334, 1,358
   * - ``bank_fill``
     - 262
     - 262
   * - ``workload``
     - 257, 539
     - 257, 539
   * - ``pair_tail``
     - not run
     - 334, 659 (two-color CTUs 327 to 328, taken at once)
   * - ``pair_late``
     - not run
     - 334, 661 (two-color CTUs 327 to 328, wait 15 to 19 cycles)

The worst latency of ``spread_tail``, ``clash_tail``, ``pair_tail`` and
``pair_late`` is that of a probing-tail CTU in each. With ``NUM_BANKS`` = 2
(a copy of the RTL and the cases written with ``--banks 2``) every run
passes after the change: ``bank_split`` and ``flat`` at 256 cycles per CTU,
``bank_four`` at 270, the worst latency 334 (``latency_tail``,
``single_tail``, ``spread_tail``, ``clash_tail``, ``pair_tail`` and
``pair_late``) and the workload at 642. The ECO revision's sources (both
ECOs applied) pass ``pair_tail`` and ``pair_late`` with the same figures.

A copy of the RTL with the limit of beat 224 removed still passes
``pair_late``: its worst two-color CTU takes 332 cycles instead of 328, and
the wait before beat 255 shrinks to at most 3 cycles. Only a second color
that first comes at about beat 240 or later reaches the last beat's latency
there, and then by its first collision and one more. So the limit is a
margin, and the bench cannot tell it from its absence by latency alone.

A scratch case of eight two-color CTUs whose colors share a bank and home,
under the reset tree and with a one-color beat 255, gave 266 cycles per CTU
against 256 for ``bank_split``: each lane's second color collides once or
twice before its bank remembers it, at different beats in each lane, and
the top sends to all four lanes together, so the stalls add up.

Not met
-------

- A CTU whose beats hold several colors still waits, even without bank
  conflicts: ``bank_four`` takes 270 cycles per CTU against the 256 of the
  requirements. The top would have to know each color's bank under the
  lane's seed and masks before lookup, at the cost above.
- The workload stays at 539 cycles per CTU (525 before the wait, 400 in the
  requirements): apart from its flat CTUs, its quadrants hold more than two
  colors or beats of several colors, and they wait as before.
