Second global placement of the top
==================================

``make signoff`` from a clean checkout of 22c883d laid the top out from the
RTL of c8164d6 and stopped in the top's ECO stage: its legalization of the
new and resized cells, with every other cell locked, failed on three cells
(DPL-0036), so neither top was built or signed off. This record follows the
top's layout on that RTL with three flow changes, a190a0d, 4bbdd75 and
4833fac, all in ``flow/scripts/top_strips.tcl``. The partitions and their views are those of
this machine's build of the committed files (section "Partitions").

Cause
-----

The run record *One-color release of the last beat* (section "Top layout:
not finished") gives the first layout of this RTL: the global placer
stretched the output FIFO into a column about 10 um wide along the east
edge, beside the two tree macros, with ``u_counts`` packed west of it, and
global route after the tree left 350 units of overflow at the decision pins,
setup at -251.9 ps after repair and a hold repair that had not finished
after about three hours. In the clean checkout's run the flow went on from
there to the ECO stage, which repairs hold and slew once more on the routed
wires, and its locked legalization found no room for three cells.

The decision pins stand between the two tree macros at the east edge (y =
91.1 to 95.6 um; the macros at y = 85.1 to 91.1 and 95.6 to 101.6 um). The
FIFO's read side takes all 32 words into one 32-to-1 mux ahead of the
``dec_data`` registers there, so a FIFO that runs along the macros brings
its 1,024 storage outputs to that neck through the counts.

Change: a second global placement (a190a0d)
-------------------------------------------

Global placement starts from a quadratic placement that packs the cells by
connectivity alone. A second ``global_placement -skip_initial_place`` from
the first one's spread cells, with the steering blockages still in place
and the same density, was tried in a scratch folder on the placed
partitions' abstracts (about a minute a run) and then taken by the flow
(``place_again``, called first in ``gather_east``). The first pass's
figures below come from the scratch run (six threads; its HPWL at the end
of the first pass equals that of ``make``'s first pass, 224,032 um), the
second pass's from ``make`` at a190a0d unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement only
     - With the second placement
   * - HPWL after global placement
     - 224,032 um
     - 195,052 um
   * - HPWL after legalization
     - 270,740 um
     - 248,911 um
   * - Arrangement of the decision strip
     - FIFO along the east edge from y = 49 to 150 um, split by the macros;
       counts west of it
     - FIFO in one block at the north end, both walkers beside their tree
       macros, counts south of them
   * - Global route of the placed top, no tree (scratch probe)
     - 0 overflow, 386,763 um
     - 0 overflow, 333,097 um (a scratch run of the second pass at four
       threads)

.. image:: pictures/inhassoro_sca_decision_strip.png

The decision strip (x = 340 to 374 um, the full height) after global
placement: the first pass alone (left, the scratch run) and after the
second pass (right, ``make`` at a190a0d). The picture is generated: each
database listed by ``scripts/module_map.tcl`` (``ODB=... OUT=... openroad
-no_init -exit scripts/module_map.tcl``), then ``python3
scripts/module_map.py runs/pictures/inhassoro_sca_decision_strip.png
340,0,374,187 4 FIRST SECOND``. FIFO storage dark red, its read side lilac,
``u_counts`` orange, walker 0 green, walker 1 blue, the tree grey; the two
tree macros and the east edge of ``u_lane1`` and ``u_lane3`` dark grey, the
decision pins white between the macros.

The stages then went as follows (``make gds-inhassoro_sca``, six threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement repair
     - setup +5.0 ps (placement estimate)
   * - Tree, after legalizing
     - setup -10.3 ps at SS, hold +1.8 ps at FF; no relay buffer; top flops
       at 111.0 to 456.5 ps at SS
   * - Global route, before repair
     - 0 overflow, 368,421 um of wire (469,001 um and 350 overflow on the
       first layout of this RTL); setup -99.7 ps at SS, hold -60.4 ps at FF
       with the repair's extra hold uncertainty (below)
   * - Global route, after repair
     - setup repaired to +2.9 ps; hold repair on 2,870 endpoints ended at
       -4.2 ps against its 5 ps margin; see below

The channel beside ``u_stats``
------------------------------

Global route's repair reads hold with 15 ps more uncertainty at the clock
pins of ``u_forward``, the tree queue and both walkers (-60.4 ps at FF) and
with the partitions' early delays derated to 0.83 (-88.0 ps with both). It
took hold to within its 5 ps margin and setup to +2.9 ps. It added about
3,200 hold buffers (2,013 at the tree stage, 5,212 after it), 1,943 of them
in the 12 um channel between ``u_stats`` and ``u_lane0``/``u_lane2``, which
then held 2,379. The worst hold path before repair runs from ``u_stats``'s
``fwd_data[24]`` (its pin clocked at 116.3 ps, the view's arc 217.9 ps at
FF) into ``u_forward/lane_data[24]``, whose clock comes at 378.0 ps at FF
through the port registers' tree (103.9 ps to that tree's root buffer
``clkbuf_regs_2_core_clk`` alone), so the path missed by 45.4 ps at FF with
the clock's own 8 ps uncertainty. Counted on the database before repair,
with the derate, 1,005 endpoints stood below the 5 ps margin without the 15 ps extra (528 of them in
``u_forward``, 320 in ``u_skid``) and 2,870 with it (838 in ``u_forward``,
549 in the tree queue, 1,070 in the walkers).

After the repair's legalization (HPWL +8%, cells moved up to 24.1 um) the
incremental global route reported congestion (GRT-0115) and left 256 nets
with detours, 89 of them centred in that channel at y = 100 to 146 um: the
worst, ``u_sets/_095_`` (11 pins in a box of 4.1 x 41.0 um), got 1,273 um
of guides. On those guides the stage's timing read setup -9,555.2 ps at SS
and slews up to 8.3 ns, the saved database's figures. A scratch session that
routed the repaired placement again from scratch with the same layers and
adjustments left 6,046 units of overflow and 533,017 um of wire, so the
channel is full after repair, and the incremental route's figure of no
overflow comes from those detours.

The detailed route of that global route (``make gds-inhassoro_sca`` at
a190a0d, six threads) went from 30,023 violations after
its first pass to 553 after its 15th optimization iteration, in 2 hours 15
minutes, and was stopped there: its guides carry the detours above.

Legalization in the ECO stage (4bbdd75)
---------------------------------------

The ECO stage's ``route_eco`` (also run twice by the clock alignment)
legalizes its new and resized cells with every other cell locked. Where the
locked cells leave a new cell no room within the legalizer's reach, as in
the clean checkout's run, it stops with DPL-0036. The legalization is now
caught: on failure every cell is freed and legalized again, and the nets of
each cell that moves are routed again with those of the new cells. No run
has yet reached a failing legalization with this change, so the fallback
itself has not been seen to work.

Change: the extra hold margin for the walkers alone (4833fac)
-------------------------------------------------------------

The 15 ps of extra hold uncertainty at global route was given to
``u_forward``, the tree queue and both walkers, whose hold detailed routing
had taken furthest on earlier layouts. On this layout 855 of the endpoints
that it adds lie in ``u_forward`` and the tree queue, in the channel. With
the walkers alone taking it, the global route stage on the same tree
stage's database (a scratch run of ``flow/scripts/global_route.tcl`` with the
changed ``top_strips.tcl``, six threads):

.. list-table::
   :header-rows: 1

   * - After global route's repair
     - Extra margin on four modules (a190a0d)
     - On the walkers alone (4833fac)
   * - Hold endpoints taken into repair
     - 2,870
     - 2,015
   * - Hold buffers in the top; in the channel beside ``u_stats``
     - 5,212; 2,379
     - 4,144; 1,314
   * - Incremental route after repair
     - congestion left (GRT-0115), 256 nets with detours
     - no congestion reported; 48 nets whose guides exceed three times
       their box plus 50 um, the worst a 68-pin net with 308 um of guides in
       a 66 um box
   * - Setup at SS, hold at FF (the stage's estimate)
     - -9,555.2 ps, +4.9 ps
     - -16.5 ps (TNS -29.3 ps), +4.5 ps
   * - Stage time
     - 2,440 s
     - 830 s (710 s in ``make``)

``u_forward`` and the tree queue are still repaired to the 5 ps margin at
global route; what detailed routing then takes from their hold is left to
the ECO stage, which repairs hold on the detailed route's extraction and
routes the changed nets again. ``make gds-inhassoro_sca`` of 4833fac, from
the floorplan on the partitions above, gave the same tree stage and the same global route figures (2,015
endpoints, setup -16.5 ps, hold +4.5 ps, 710 s). Its detailed route left
10,437 violations after its first pass (30,023 on the layout of a190a0d)
and had not ended when this record was written.

Partitions
----------

On a new machine the committed files were built from the sources: both
partitions to GDS and their views in 63 minutes (``make -j 3 gds-sca_hash_lane
gds-sca_stats synth-inhassoro_sca`` and ``make -j 3 views``), the lane with
ECO 1 in about 95 minutes beside the top. Their sign-off runs (signoff 1.6d,
four threads each, excerpts ``runs/signoff/*_a190a0d.txt``) are SIGNOFF PASS
with the figures of the runs at 294fe2d, and ``runs/signoff.csv`` did not
change: the lane 28 checks (setup +3.6 ps, hold +8.9 ps), ``sca_stats`` 28
checks (setup +5.2 ps, hold +6.3 ps), the lane with ECO 1 29 checks (setup
+4.7 ps, hold +8.2 ps). The
stages of ``sca_stats`` with ECO 2 gave the figures of the run record *ECO
revision*: 4,523 cells added, 840 removed, 539 resized, 0 moved, and setup
-199.0 ps after the ECO stage, then -46.0, -18.7, -16.0, -16.0, -1.8 and
+12.5 ps after the six repair rounds (about four hours beside the other
runs).
Its sign-off run at 4833fac is SIGNOFF PASS too, 29 checks, setup +8.1 ps
and hold +10.1 ps as before (``runs/signoff/sca_stats_eco_4833fac.txt``).

What is open
------------

* No top of the RTL of c8164d6 is routed, so neither top is signed off,
  and the flat timing, clock, scan shift, cell report and hand-off views
  of both tops are still those of the RTL before c8164d6 (901a81d).
* The fallback of the ECO stage's legalization has not been exercised.
* Hold of ``u_forward`` and the tree queue after detailed routing, which
  the extra margin at global route was there to cover, is not yet known on
  this layout.
* ``make signoff`` has not been run at any of these commits.
