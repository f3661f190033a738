Latency of the last beat
========================

The specification bounds the latency of the worst CTU of any input stream
with ``dec_ready`` held high. Two bench cases were written for it:
``bank_fill``, whose last 32 beats put 128 new colors into one bank of every
lane, and ``latency_tail``, with probing tails in the last beats of CTUs
that walk a tree of depth six. On the RTL of 9af0211 both passed every word
and missed the bound by far:

.. code-block:: text

   +test=bank_fill      FIGURE latency_cycles 752
   +test=latency_tail   FIGURE latency_cycles 858

Cause
-----

When the last beat of a CTU was taken, a lane could still hold about 14
beats in its FIFO, merge and hash stages and beat queue, because the top sent
a beat whenever every lane had a credit. Below 128 stored colors each probing
color stops the lane for two cycles a probe, so those 56 colors could take
about 500 cycles before the scan started. The plan's budget allowed 40.

Fix
---

The top now takes the 256th beat of a CTU only when its skid buffer is
empty, all lane credits are home and every lane reports ``in_idle``, a new
lane output that is high while every entry the lane took is decided. The
latency then starts with only that beat's colors in the lanes.

A review of the change (*Design review*, section "Last-beat wait") found that
a tree whose root does not lead to nodes 1 and 2 made every walk read five
tree nodes from the macros. The top's register copies are now node 0 and the
two nodes that its children name, read again after every batch of tree
writes. ``latency_tail`` gained nine CTUs under such trees, which give 378
cycles on the RTL of a08f726 and 333 after the fix.

The wait drains the lane pipeline at the end of every CTU, about 14 cycles,
which took the workload from 525 to 540 cycles per CTU. Occupancy bits in the
lane (one per table entry, so that a colliding color at the full table whose
next entry is empty saturates at once) brought it to 508, but they were taken
out again because of their area:

.. list-table:: Lane synthesis (``make synth-sca_hash_lane``) in the frozen outline
   :header-rows: 1

   * - RTL
     - Cells
     - Cell area without macros (um2)
     - Starting utilization
   * - ``in_idle`` only (3a07709)
     - 23,753
     - 3,224
     - 47.6%
   * - With 256 occupancy bits, one set at a time
     - 25,123
     - 3,410
     - 50.4%
   * - With 512 occupancy bits, both sets (a08f726)
     - 27,206
     - 3,655
     - 54.0%

The specification asks for 48% (the floorplan check allows 46% to 49%), and
the outline is held at its RTL-freeze size, so only the first row fits.

Results
-------

Bench runs (Verilator, ``+period_ns=1``), latency in core cycles at the
``dec_`` handshake:

.. list-table::
   :header-rows: 1

   * - Run
     - 9af0211
     - a08f726 (wait, occupancy bits)
     - 3a07709 (wait, root copies)
   * - ``bank_fill``
     - 752
     - 261
     - 261
   * - ``latency_tail``, CTUs 0 to 8
     - 858
     - 333
     - 333
   * - ``latency_tail``, CTUs 9 to 17 (e515b3b)
     - not run
     - 378
     - 333
   * - ``collide``
     - 363
     - 306
     - 306
   * - ``conflict``
     - 362
     - 302
     - 302
   * - ``stream_flip``
     - 353
     - 331
     - 331
   * - ``workload``, latency
     - 310
     - 255
     - 255
   * - ``workload``, cycles per CTU
     - 525
     - 508
     - 540
   * - ``flat``, cycles per CTU
     - 256
     - 270
     - 270

Every run gives ``BENCH PASS`` on each RTL. With ``NUM_BANKS`` = 2 (a copy
of the RTL of 3a07709 and the cases of e515b3b written for two banks) every
run passes, the worst latency is 333 (``latency_tail``) and the workload
takes 644 cycles per CTU. The ECO revision's sources (both ECOs applied at
e515b3b) give the same figures for ``workload``, ``collide``, ``conflict``,
``bank_fill`` and ``latency_tail``, and 299 to 300 cycles in ``dither``,
``eco_rules`` and ``edge_rule``.

Commit 2f72b37 then gave each walker a register on the walk start, because
the start crossed the die in one cycle and failed timing at the top's clock
tree stage by 221 ps. Every latency grows by one cycle: ``latency_tail``
gives 334, ``collide`` 307, ``conflict`` 304 and ``bank_fill`` 262, the
workload stays at 540 cycles per CTU, and every run passes.

The worst CTU of ``latency_tail`` at 2f72b37 takes 46 cycles from the last
beat to the flip, 91 to the last count word, 2 to the walk start and 191 to
the last FIFO write, 330 in all, and the ``dec_`` handshake follows 5 cycles
later. These
are read from the design's signals in a copy of the testbench with a few
display lines, which is not part of the project.

What stays open: the workload misses 400 cycles per CTU as before and is 15
cycles further from it, and a CTU without bank conflicts takes 270 cycles
instead of the specification's 256 (R4-4). The layouts of both revisions
are built again from this RTL; their sign-off runs are recorded in
*Sign-off of the last-beat RTL*.
