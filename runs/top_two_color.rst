Top layout of the two-color RTL
===============================

``make signoff`` from a clean checkout of 22c883d stopped in the top's ECO
stage (DPL-0036 in its locked legalization), so neither top was built or
signed off on the RTL of c8164d6. The flow changes of the run record
*Second global placement of the top* (a190a0d, 4bbdd75, 4833fac) had not
been run past the start of the detailed route. This record follows the
first whole layout of the top after them, on the RTL of 5b95443, whose
only change at the top is the two-color release in ``u_skid`` (run record
*Two-color release of the last beat*). The partitions are those of this
machine's build of the committed files, signed off again at 5b95443.

The build is ``make gds-inhassoro_sca`` at 5b95443 with the flow's six
threads, started from the new synthesis. The stages that its sums left
standing (every partition stage) were not run again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (setup at SS, hold at FF)
   * - Synthesis
     - 27,258 to 28,010 cells in the synthesis report (28,003 in sign-off's
       count); 3,924 to 4,024 um2 (``u_skid`` 568 to 666 um2)
   * - Global placement (two passes)
     - 5,069 um2 placed, 61.1% of the free area; HPWL 209,029 um (195,052
       at a190a0d)
   * - Repair after placement
     - setup +0.4 ps
   * - Global route and its repair
     - 0 overflow, 372,059 um; before repair -121.4 ps and -64.3 ps; 1,860
       hold endpoints repaired with 93 buffers (+0.4% area); after repair
       -13.0 ps and +5.0 ps
   * - Detailed route
     - 0 violations after the third optimization pass (6,729, 1,270, 1,085,
       34 before), 2,575 s; -5.0 ps and -21.6 ps
   * - ECO stage
     - 31 cells to SLVT for setup, 42 changed for hold, 24 for slew; the
       locked legalization placed every new cell (no failure, so its
       fallback was not used); 121 nets routed again with 0 violations;
       +16.9 ps and +5.0 ps
   * - Clock alignment, first pass
     - top flops' median 372.3 ps at SS (window 342.3 to 434.3 ps); the
       lanes' clock pins at 205.5 to 216.9 ps and ``u_stats``'s at 154.9 ps,
       each later than its target (168.6 and 134.2 ps) with no partition
       pin on time to take a feed from, so no feed moved; 14 late leaves
       hung on earlier nets, 289 partition input drivers made stronger,
       slew and hold repair on 388 cells, 747 nets routed again with 0
       violations; -27.8 ps and +2.8 ps
   * - Clock alignment, second pass
     - setup repair by threshold swaps and sizing on 11 cells, 19 more for
       slew and hold, 36 nets routed again with 0 violations; -3.9 ps and
       +4.9 ps on the flow's extraction
   * - Threshold swaps (new stage, 83c8542)
     - six cells of the path from ``pix_data[137]`` into ``pix_ready`` to
       SL: +30.5 ps in the flow, hold +4.9 ps
   * - Finish
     - 36,754 cells, 5,693.2 um2, 331,874 fill cells

The detailed route and both routes of changed nets ended with no violation,
and the ECO stage's legalization placed every cell, so the DPL-0036 of the
clean checkout's run did not occur on this layout.

First sign-off: setup at the ports
----------------------------------

The sign-off run of the layout before the swap stage (``signoff run
signoff/inhassoro_sca.toml -j 8``, stopped once the result below was known)
failed two checks:

- slack: ``setup/func/SS: -0.024263 ns, pix_data[137] to
  u_skid/pix_ready$_SDFF_PN0_/D; 1 of 16067 endpoints miss``. The flow's
  session on sign-off's own parasitics read -3.9 ps on the same path. The
  difference is the launch of the input port: sign-off counts its budget
  from the mean clock arrival of every flop of every level, 375.6 ps at SS
  (the lanes' flops stand later than the top's), and the flow's constraints
  from 355.2 ps. The path runs from the port through a 113 ps hold buffer,
  which the skid buffer's entries need, into the new color compares. The
  swap stage (``flow/scripts/top_swap.tcl``) now gives every path within
  30 ps of setup the SL flavour of its cells; on this layout that is the
  one path and ``pair[1]``, six cells in all.
- ir: ``drop/VDD: 2.0124 % (at most 2), 14.1 mV at
  u_tree/g_walker[1].u_macro/u_ram (365.497, 98.736)``. Each tree macro
  draws 2.82 mW in sign-off's power run, whose activity comes from the
  bench; the drop at 901a81d read 1.99% at the same place. The swap stage
  does not touch that region.

The other twenty-three checks that had run passed (lock, size, design, structure,
equiv, parasitics, electrical, placement, corners, bench, crossings, grid,
coverage, routing, exceptions, clocks, constrained, sdc, power, macros,
gatesim, rtl and mutants).

Sign-off of the swapped layout
------------------------------

``signoff run signoff/inhassoro_sca.toml -j 8 --record`` and ``signoff run
signoff/inhassoro_sca_eco.toml -j 6 --record`` on the layout of 83c8542
(the ECO top is that database with its stage's four in-place swaps,
streamed with the ECO partitions):

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - ECO top
   * - slack
     - pass, setup +10.2 ps at SS, hold +4.9 ps at FF
     - pass, setup +10.2 ps at SS, hold +4.9 ps at FF
   * - ir
     - ``fail drop/VDD: 2.0124 % (at most 2), 14.1 mV at
       u_tree/g_walker[1].u_macro/u_ram (365.497, 98.736)``; VSS 1.91%
     - the same
   * - drc
     - pass (145 of the die's 722 windows)
     - pass (145 windows)
   * - verdict
     - SIGNOFF FAIL: 27 passed, ir failed, goals open (throughput)
     - SIGNOFF FAIL: 28 passed (frozen among them), ir failed, goals open (throughput)

Every other check passed in both runs (the ECO top's ``frozen`` check too).
The runs' excerpts are ``runs/signoff/inhassoro_sca_83c8542.txt`` and
``runs/signoff/inhassoro_sca_eco_83c8542.txt``.

Own measures
------------

On these sign-off runs and the partitions' of 5b95443:

.. list-table::
   :header-rows: 1

   * - Measure
     - Top
     - ECO top
   * - Flat timing, func, SS
     - setup -21.8 ps (TNS -150.8 ps), miss; hold +20.2 ps
     - setup -26.5 ps, miss; hold +20.2 ps
   * - Flat timing, func, FF
     - setup +198.2 ps, hold +4.9 ps
     - setup +201.4 ps, hold +4.9 ps
   * - Flat timing, shift
     - setup +676.0 ps (SS), +830.5 ps (FF); hold +20.2 ps, +4.9 ps
     - the same
   * - Unconstrained endpoints
     - 0 in both modes
     - 0 in both modes
   * - Clock skew across the levels
     - 110.8 ps at SS, miss; 93.9 ps at FF
     - 109.4 ps at SS, miss; 92.8 ps at FF
   * - Scan shift
     - pass, 7,276 and 45 flops
     - pass, 7,276 and 45 flops

The flat-timing misses lie on the paths from ``pix_data`` and ``pix_valid``
into ``u_skid``: flat timing launches the ports from the mean clock arrival
of all 30,117 flops, 407.5 ps at SS, later again than sign-off's top run
(375.6 ps) and the flow (355.2 ps), and each port's hold buffer (about
110 ps, needed by the skid entries) stands on the net that also feeds the
compares. The skew miss comes from the lanes' clock pins at 209.2 to 220.7
ps, 40 to 50 ps after the alignment's target, against the top's earliest
flops at 354.2 ps; the alignment moves a late partition pin only onto the
feed of an on-time one, and none was on time.

Not done
--------

- The hand-off views of these tops (``make handoff``) were not written.
- ``make signoff`` was not run from a clean checkout on this RTL.
- What the three misses need is a new layout of the top: port budgets in
  the flow's constraints counted as sign-off counts them, with each port's
  hold delay moved to the skid entries' side; the lanes' clock feeds built
  earlier in the tree stage; and a stronger supply at the tree macros. Of
  these only the last was probed, once: with every bump row moved 12.5 um
  north in ``flow/scripts/power_sources.tcl`` (a scratch copy, the tops'
  configuration with the new table, ``signoff run --only ir``), VDD stayed
  under 2% but VSS read 2.0539% at walker 0's tree macro (365.497, 87.792),
  and the die held 360 feed points a rail instead of 420. Moving the rows
  trades one rail's drop at the macros for the other's.
