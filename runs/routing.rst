Partition clock trees and routing
=================================

This record covers the runs that took ``sca_hash_lane`` and ``sca_stats``
from ``11_place.odb`` through clock tree, global and detailed route, on the
RTL of commit ddd38c1 and the flow of commits d1ef24c and 661aaa0. Timing is
at SS with 30 ps setup uncertainty and 5% derates. Each stage was started
with ``make`` at 6 threads, the two partitions side by side.

SLVT clock tree
---------------

The LVT ``BUFx12`` tree of ``sca_stats`` had reached 387 ps against the
350 ps limit. With ``BUFx12_ASAP7_75t_SL`` the same stage gave 301 to 331 ps
after legalization (``12_cts.log``), and the lane 215 to 264 ps.

Clock gates
-----------

The lane's first global route on the new tree missed setup by 203 ps before
repair and 110 ps after it. Every one of the 30 worst endpoints was a
parked-color clock gate enable, fed by a register file read:

.. code-block:: text

   258.5  258.5   clock network delay (propagated)
   239.8  498.3 v u_tables/g_macro[0].u_rf/u_macro/rdata_out[1] (fakeregfile_64x64)
   ...
                  1047.5 v u_update/g_parked[1].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
   134.9 1134.9   clock network delay (propagated)
   -55.8 1049.1   library setup time

Each gate drove over a hundred flops, so the tree builder gave it a subtree
of its own and clocked it about 120 ps ahead of its flops, while the
register files were clocked with the flops. Two changes went into the next
run:

* Gates of more than 24 flops are split into clones beside their flops and
  sized to ICGx4 (lane 148 gates, 126 of them clones; ``sca_stats`` 220 and
  156).
* Each register file is fed through its own buffer from the tree buffer whose
  arrival matches the mean arrival of the gates.

The gates still came out about 140 ps ahead of the flops, because the tree
builder balances each gated branch by its level count, and the register
files, wanted at 146 ps, came out at 210 to 217 ps in the tree stage and 210
to 306 ps after global route, since their clock pins load the feeding buffer
more than the stage estimated.

.. list-table::
   :header-rows: 1

   * - Lane, SS
     - Tree stage
     - Global route, before repair
     - Global route, after repair
     - Detailed route
   * - Clock gates as synthesized, macros three levels above a leaf
     - -37.0 ps
     - -153.6 ps
     - -110.3 ps
     - not run
   * - Clones, macros fed at the gates' arrival
     - -3.3 ps
     - -242.8 ps
     - not recorded
     - -155.6 ps (TNS -14.45 ns)

Global route adds long wires on the read data (28 fF on ``rdata_out[57]``,
289 ps slew after an ``OR3x1``), which the placement estimate did not show.
The miss is structural: a read, a 30-bit compare and the enable decision
share one cycle. It is listed in ``signoff/pending``.

Routing
-------

Neither partition had overflow at global route. The lane's detailed route
finished in 1,406 s with no violation (``route: 0 DRC violations``).
``sca_stats`` did not converge: after 3 hours it was at its 57th iteration
with 29 to 51 violations, and the run was left to end after the landing.

.. list-table::
   :header-rows: 1

   * - Detailed route, SS and FF
     - ``sca_hash_lane``
   * - Setup WNS
     - -155.6 ps, TNS -14.45 ns
   * - Hold WNS
     - +9.8 ps SS, -5.7 ps FF
   * - Flop insertion, SS
     - 208.6 to 275.3 ps (spread 66.6 ps)
   * - Macro insertion, SS
     - 210.5 to 306.3 ps
   * - Flop insertion, FF
     - 123.1 to 173.2 ps (spread 50.1 ps)

Post-route repair
-----------------

A scripted repair on ``14_route.odb`` with the extracted parasitics crashed
in two ways: with ``global_route -start_incremental`` before
``repair_timing`` it stopped at ``RSZ-0074`` (a global route that reaches 1
of 2 pins), and without it ``repair_timing`` died with signal 11 in
``grt::GlobalRouter::addDirtyNet`` from ``SwapPinsMove``. The stage was
dropped, and the finish stage reads the detailed route.

First sign-off of the lane
--------------------------

``signoff run signoff/sca_hash_lane.toml -j 6 --record`` on the first
``final.odb`` and ``final.gds`` ended in SIGNOFF FAIL (the summary lines are
in ``runs/signoff/sca_hash_lane_661aaa0.txt``). Bench, gate-level simulation,
rtl equivalence, mutants, placement, power (69.6 mW) and corners passed.
The misses:

* slack, setup -155.6 ps as above, and hold -3.1 ps from ``scan_in``;
* electrical, 35 pins over the 320 ps slew limit on the read nets;
* ir, 1.80% on VDD and 1.64% on VSS against 1.0%, at the register files;
* drc, rule M5.W.3 twice at the 0.048 um ``core_clk`` pin on M5;
* routing, 16 shorts between the M2 rails and the register files'
  obstructions at their lower edge.

pdngen leaves the M1 and M2 rails running through the rows under the
register files. A finish stage that split them at every macro edge (1,664
rails cut, commit 661aaa0) was run and signed off again
(``runs/signoff/sca_hash_lane_661aaa0_rails_cut.txt``). The shorts were gone and routing passed, but grid
failed with 1,624 VDD and 1,572 VSS pins cut off and lvs with two open
rails: the rail pieces between the register files and at the core's edge
reached the grid only through the rails that crossed the macros. The cut was
withdrawn, so the committed flow gives the first run's database again, and
the shorts stay listed. The fix is to keep rows, and so rails, out from under
the macros before the power grid is built, which means a new run from the
floorplan.

The detailed route of ``sca_stats`` ended after the landing window had
started, so it has no GDS or sign-off run in this record.
