Runs
====

One row per run that reached a stage. Timing is at the slow corner (SS,
0.63 V, 100 C) with 30 ps setup uncertainty and 5% derates, with ideal clocks
and the placement wire estimate up to detailed placement, and with the built
tree and the routed or extracted wires after it. Area is standard-cell area without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First placement
     - ``sca_hash_lane``
     - detailed placement
     - -258.2
     - -67,375
     -
     -
     -
     - 3,438
     - *Placement*
   * - Lane rework
     - ``sca_hash_lane``
     - detailed placement
     - +1.0
     - 0
     -
     -
     -
     - 3,606
     - *Placement*
   * - Placement of all levels (commit c431d9a)
     - ``sca_hash_lane``
     - detailed placement
     - +1.0
     - 0
     -
     -
     -
     - 3,606
     - *Placement*
   * - Placement of all levels (commit c431d9a)
     - ``sca_stats``
     - detailed placement
     - +81.4
     - 0
     -
     -
     -
     - 5,877
     - *Placement*
   * - Placement of all levels (commit c431d9a)
     - ``inhassoro_sca``
     - detailed placement
     - +49.0
     - 0
     -
     -
     -
     - 4,437
     - *Placement*
   * - Clock tree (propagated clocks)
     - ``sca_hash_lane``
     - clock tree, repaired at SS and FF
     - -3.4
     - -6.1
     - +8.7 (SS), +3.9 (FF)
     -
     -
     - 3,929
     - *Lane clock tree and routing*
   * - Global route trial (propagated clocks, routed wires)
     - ``sca_hash_lane``
     - global route, repaired
     - -62.2
     - -1,054
     - +11.3 (SS), -5.9 (FF)
     - 0
     -
     - 3,986
     - *Lane clock tree and routing*
   * - Clock tree trial (propagated clocks)
     - ``sca_stats``
     - clock tree, repaired at SS and FF
     - +58.0
     - 0
     - +15.8 (SS), +4.5 (FF)
     -
     -
     - not measured
     - *Lane clock tree and routing*
   * - Lane clock tree, SLVT, gates as synthesized (commit d1ef24c)
     - ``sca_hash_lane``
     - global route
     - -110.3
     - -722
     - +15.8 SS, -0.1 FF
     - 0
     -
     -
     - *Partition clock trees and routing*
   * - Clock gate clones, macro feeds (commit 661aaa0)
     - ``sca_hash_lane``
     - detailed route and GDS
     - -155.6
     - -14,449
     - +9.8 SS, -5.7 FF
     - 0
     - 0
     - 3,914
     - *Partition clock trees and routing*
   * - Clock gate clones, macro feeds (commit 661aaa0)
     - ``sca_stats``
     - global route; detailed route not converged
     - +20.8
     - 0
     - +17.6 SS, +5.9 FF
     - 0
     - 29 at iteration 57
     -
     - *Partition clock trees and routing*

   * - Rows cut before the grid, M5 at 2.7 um (commit 8e8a826)
     - ``sca_hash_lane``
     - GDS and sign-off
     - -131.3
     - -3,780
     - +6.7 (sign-off)
     - 0
     - 0
     - 4,007.8
     - *Second routing pass*
   * - Macro feeds beside their pins (commit 610e646)
     - ``sca_hash_lane``
     - GDS and sign-off
     - -98.9
     - -1,997
     - +5.6 (sign-off)
     - 0
     - 0
     - 4,003.9
     - *Second routing pass*
   * - Side pins on M4 (commit 610e646)
     - ``sca_stats``
     - GDS and sign-off
     - -47.7
     - -51
     - +6.7 (sign-off)
     - 0
     - 0
     - 6,493.8
     - *Second routing pass*
   * - Pixel bus in bit order (commit bb19011)
     - ``sca_stats``
     - GDS and sign-off
     - +17.9
     - 0
     - +2.3 (sign-off)
     - 0
     - 0
     - 6,420.1
     - *Second routing pass*
   * - Top on the routed views (commit 9b20573)
     - ``inhassoro_sca``
     - global route with overflow; detailed route stopped at pin access
     - -228.1
     - -14,397
     - -201.9 SS, -217.4 FF
     - left after 10 iterations
     -
     -
     - *Second routing pass*
   * - Clock pin of minimum width, delay cells for hold, ECO (commit 3f3adad)
     - ``sca_hash_lane``
     - GDS and sign-off
     - -66.4
     - -897
     - +6.6 (sign-off)
     - 0
     - 0
     - 3,987.7
     - *Third routing pass*
   * - Clock pin of minimum width, delay cells for hold, ECO (commit 3f3adad)
     - ``sca_stats``
     - GDS and sign-off
     - +7.1
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 6,355.7
     - *Third routing pass*
   * - Steered top on the new views (commit 3f3adad)
     - ``inhassoro_sca``
     - GDS and sign-off
     - -2,527 (reset pins, shift); +17.5 in the flow after ECO
     - -4,664 (shift)
     - -7.6 FF (sign-off)
     - 0
     - 0
     - 5,643.5
     - *Third routing pass*
   * - Top with M7 at 5.4 um (not kept)
     - ``inhassoro_sca``
     - global route
     - -602.5
     - -63,475
     - -345.0 SS, -467.1 FF
     - 0
     -
     -
     - *Third routing pass*
   * - Parked-color enables off the gate (commit f6c6087)
     - ``sca_hash_lane``
     - GDS and sign-off
     - +4.1
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 4,029.9
     - *Fourth routing pass*
   * - Packed line buffer (commit f6c6087)
     - ``sca_stats``
     - GDS and sign-off
     - +5.2
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 6,502.7
     - *Fourth routing pass*
   * - Top, new mesh, tree into the decision strip from the channel (not kept)
     - ``inhassoro_sca``
     - global route
     - -972.5
     - -146,554
     - -307.5 FF
     - 75
     -
     -
     - *Fourth routing pass*
   * - Same, M7 at its former offset (not kept)
     - ``inhassoro_sca``
     - global route
     - -875.5
     - -149,739
     - -304.2 FF
     - 82
     -
     -
     - *Fourth routing pass*
   * - Top with both clock roots and capped repair (commit 3fe395a, stopped)
     - ``inhassoro_sca``
     - global route, incremental route after repair
     - -233.7 (reset pin)
     - -924 (start-point TNS after repair)
     - -71.7 FF (before repair)
     - 77
     -
     -
     - *Fourth routing pass*
   * - Top on the fourth pass's tree, incremental route with congestion allowed (not kept)
     - ``inhassoro_sca``
     - global route
     - -235.7
     - -5,858
     - -71.7 FF (not repaired)
     - 77
     -
     -
     - *Fifth routing pass*
   * - Trial: tree driven from the clock pin, head buffers on the feeds (not kept)
     - ``inhassoro_sca``
     - global route, before repair
     - -758.6
     - -92,750
     - -90.1 FF
     - 84
     -
     -
     - *Fifth routing pass*
   * - Trial: ``u_sets`` moved into the decision strip (not kept)
     - ``inhassoro_sca``
     - global route, before repair
     - -3,467.1
     - -535,387
     - -583.8
     - 382
     -
     -
     - *Fifth routing pass*
   * - Top, tree from the clock pin with strip roots beside it (commit 16fbbb3)
     - ``inhassoro_sca``
     - GDS and sign-off
     - -189.5 (after ECO)
     - -6,127
     - -26.8 FF (after ECO)
     - 85
     - 0
     - 5,165.3
     - *Fifth routing pass*
   * - Top, first global route with a 25 ps hold margin (commit 7101084's flow before its last edit)
     - ``inhassoro_sca``
     - global route, stopped in hold repair (7,345 endpoints)
     - -125.0 (after setup repair)
     -
     -
     - 75
     -
     -
     - *Sixth routing pass*
   * - Top, u_sets gathered east of u_stats, partitions' early delays derated for hold repair (commit 7101084)
     - ``inhassoro_sca``
     - GDS and sign-off
     - -14.6 (after ECO)
     - -110
     - -13.2 FF (after ECO)
     - 75
     - 0
     - 5,208.6
     - *Sixth routing pass*
   * - Top, views with a 320 ps input slew limit (trial on 7101084's flow)
     - ``inhassoro_sca``
     - detailed route and ECO, stopped before finish
     - -136.6 (after ECO)
     - -4,247
     - -6.0 FF
     - 75
     - 0
     -
     - *Sixth routing pass*

   * - Partitions rebuilt from synthesis on a new machine (commit 5ca75c3)
     - ``sca_hash_lane``, ``sca_stats``
     - GDS and sign-off (SIGNOFF PASS)
     - +4.1 and +5.2
     - 0
     - +8.3 and +6.3
     - 0
     - 0
     - 4,029.9 and 6,502.7
     - *Seventh routing pass*
   * - Top, walk set copy and views with a slew limit (commit 5ca75c3's flow)
     - ``inhassoro_sca``
     - GDS, clocks and electrical checks only
     - -167.8 (after ECO)
     - -4,576
     - -32.0 FF (after ECO)
     - 0
     - 0
     -
     - *Seventh routing pass*
   * - Top, copy moved to its sinks, walkers' hold margin (trial)
     - ``inhassoro_sca``
     - ECO
     - +16.0 (after ECO)
     - 0
     - -12.4 FF (after ECO)
     - 0
     - 0
     -
     - *Seventh routing pass*
   * - Top, tie cells per load as well (commit 2f11768)
     - ``inhassoro_sca``
     - GDS and sign-off
     - +14.3 (sign-off)
     - 0
     - -8.1 FF (sign-off)
     - 0
     - 0
     - 5,529.1
     - *Seventh routing pass*
   * - Top, 8 ps more hold uncertainty on every register (trial on 2f11768's flow)
     - ``inhassoro_sca``
     - global route, stopped
     - -218.8 (after repair)
     - -943
     - -11.1 FF
     - 0
     -
     -
     - *Seventh routing pass*
   * - Top, setup repair after the last hold repair (three trials)
     - ``inhassoro_sca``
     - global route, stopped
     - -481.8 to -1,118.6 (after repair)
     -
     -
     -
     -
     -
     - *Seventh routing pass*
   * - Top, ECO of 04e8d9c on 2f11768's routed database (trial)
     - ``inhassoro_sca``
     - GDS and sign-off (slack, electrical, clocks, routing only)
     - +15.7 (sign-off, func)
     - 0
     - +5.0 FF (sign-off)
     - 0
     - 0
     - 5,544.8
     - *Eighth routing pass*
   * - Top, relays, wide leaves and early leaves in the tree, ECO with rerouting (commit 04e8d9c)
     - ``inhassoro_sca``
     - GDS and sign-off
     - +12.8 (sign-off, func)
     - 0
     - +5.0 FF (sign-off)
     - 0
     - 0
     - 5,529.7
     - *Eighth routing pass*
   * - Top, lane and ``u_stats`` clock pins balanced in the tree stage (trial on 04e8d9c)
     - ``inhassoro_sca``
     - ECO stage, stopped
     - -151.4 (detailed route)
     - -1,865
     - -6.3 FF
     - 0
     - 0
     -
     - *Eighth routing pass*
   * - Top, early clock pins delayed in the ECO stage (three trials on 04e8d9c's routed database)
     - ``inhassoro_sca``
     - ECO stage
     - +20.3 to +24.9 (ECO extraction)
     - 0
     - -2.7, -1.1 and +2.4 FF
     - 0
     - 0
     -
     - *Eighth routing pass*
   * - Top, the third of those in the flow (commit 5633d21)
     - ``inhassoro_sca``
     - GDS and sign-off
     - +10.0 (sign-off, func)
     - 0
     - +2.4 FF (sign-off)
     - 0
     - 0
     - 5,562.8
     - *Eighth routing pass*
   * - Top, reset pins held in shift (commit 8cdbc1c, layout of 5633d21 rebuilt byte for byte)
     - ``inhassoro_sca``
     - GDS and sign-off
     - +10.0 (sign-off, func); shift +670.8
     - 0
     - +2.4 FF (sign-off)
     - 0
     - 0
     - 5,562.8
     - *Reset pins in scan shift*
   * - All levels with the outline goals (commit a559134, databases of 699b228 and 5633d21)
     - every level
     - sign-off
     - lane +4.1, ``sca_stats`` +5.2, top +10.0
     - 0
     - lane +8.3, ``sca_stats`` +6.3, top +2.4 FF
     - 0
     - 0
     - 5,562.8 (top)
     - *Outline goals and hand-off views*

   * - Lane, streamed issue in the frozen outline (fad9e5f)
     - ``sca_hash_lane``
     - global route, failed
     - -62.4 (tree)
     - -1,003
     - +3.9 FF
     - 614
     -
     - 4,470 (synthesis)
     - *Streamed issue in the frozen outline*
   * - Lane, streamed issue at 48% in 138.672 x 88.56 um (trial)
     - ``sca_hash_lane``
     - global route, stopped
     - -329.0 (before repair)
     - -309,436
     - -164.0 FF (before repair)
     - 0
     -
     - 4,470 (synthesis)
     - *Streamed issue in the frozen outline*
   * - ECO 2, first routed stage (20f0372)
     - ``sca_stats_eco2``
     - detailed route, stopped (DRT-1231)
     - -467.5 (touched, estimate)
     - -4,801 (estimate)
     - +0.8 FF (touched, estimate)
     -
     - 1,981 (iteration 1)
     -
     - *ECO 2 on the statistics partition*
   * - ECO 2, setup repair before the route (58d2afb)
     - ``sca_stats_eco2``
     - detailed route, stopped (DRT-1231)
     - +25.0 (touched, estimate)
     - 0 (touched, estimate)
     - +5.1 FF (touched, estimate)
     -
     - 1,721 (iteration 1)
     -
     - *ECO 2 on the statistics partition*

   * - ECO 2, retry of 4eb4da8 (three routes)
     - ``sca_stats_eco``
     - detailed route, stopped (DRT-1231, third attempt)
     - +25.0 (touched, estimate)
     - 0 (touched, estimate)
     - +5.1 FF (touched, estimate)
     -
     - 4,921 (iteration 1 of attempt 3)
     -
     - *ECO revision*
   * - ECO 1, cone copy, uniform patterns (526dd70)
     - ``sca_hash_lane_eco``
     - GDS; sign-off FAIL (equiv)
     - +93.8 (touched, estimate)
     -
     - +11.2 FF (touched, estimate)
     -
     - 0
     -
     - *ECO revision*
   * - ECO 1, cone copy, weighted patterns (f18a27c)
     - ``sca_hash_lane_eco``
     - global route, crash, then stopped after 30 minutes
     -
     -
     -
     -
     -
     -
     - *ECO revision*
   * - ECO 1, masked beat register (6d78dc9)
     - ``sca_hash_lane_eco``
     - GDS, SIGNOFF PASS
     - +4.6
     - 0
     - +4.3 FF
     -
     - 0
     - 4,034
     - *ECO revision*
   * - ECO 2, neighbours routed again (6d78dc9)
     - ``sca_stats_eco``
     - GDS; sign-off stopped after timing
     - -199.0
     - -2,067
     - +2.5 FF
     -
     - 0
     -
     - *ECO revision*
   * - ECO 2, repair on the routed wires (59dfd2e)
     - ``sca_stats_eco``
     - detailed route, stopped (DRT-1231)
     -
     -
     -
     -
     - 999 (iteration 1)
     -
     - *ECO revision*
   * - ECO 2 repair, incremental route with threshold swaps first
     - ``sca_stats_eco``
     - detailed route, stopped twice (DRT-1231)
     - (+10.4 on the old extraction)
     -
     -
     -
     - 680 after iteration 1
     -
     - *ECO revision*
   * - ECO 2 repair round 1, every signal net routed again (7d0197e)
     - ``sca_stats_eco``
     - detailed route
     - -46.0
     - -303.0
     - +0.6 FF
     -
     - 0
     -
     - *ECO revision*
   * - ECO 2 repair round 2, trials A to C
     - ``sca_stats_eco``
     - detailed route
     - -58.3, -43.0, -75.6
     -
     - +5.6, +5.7, +10.1 FF
     -
     - 0 (B: 680 nets without wires)
     -
     - *ECO revision*
   * - ECO 2 repair round 2, committed (7d0197e)
     - ``sca_stats_eco``
     - GDS and sign-off
     - -18.7
     - -39.6
     - +8.1 FF
     -
     - 71 (router)
     -
     - *ECO revision*
   * - ECO top with repair trial B of ``sca_stats_eco``
     - ``inhassoro_sca_eco``
     - sign-off (FAIL)
     - +10.0
     - 0
     - +2.4 FF
     -
     - fails inside ``u_stats``
     -
     - *ECO revision*
   * - ECO top with the committed ``sca_stats_eco`` (074c507)
     - ``inhassoro_sca_eco``
     - sign-off without bench, mutants, drc, LVS
     - +10.0
     - 0
     - +2.4 FF
     -
     - not run
     -
     - *ECO revision*
   * - ECO 2 repair rounds 1 and 2 rebuilt from their own files (8c7dc3c)
     - ``sca_stats_eco``
     - GDS and sign-off
     - -18.7
     - -39.6
     - +8.1 FF
     -
     - 71 (router)
     -
     - *ECO revision*
   * - ECO 2 repair round 3, forms 1 to 3 (trials)
     - ``sca_stats_eco``
     - detailed route
     - -60.4, -29.7, -17.0
     - -115.0, -49.6, -17.0
     - +7.9, +8.9, +8.3 FF
     -
     - 0, 124, 0 (router); form 3 a slew miss
     -
     - *ECO revision*
   * - ECO 2 repair round 3, form 4 (d08b0bf)
     - ``sca_stats_eco``
     - GDS and sign-off
     - -16.0
     - -16.0
     - +8.1 FF
     -
     - 0
     -
     - *ECO revision*
   * - ECO top on round 2, stopped during drc (8c7dc3c)
     - ``inhassoro_sca_eco``
     - sign-off, 26 checks
     - met
     -
     - met
     -
     - not run
     -
     - *ECO revision*
   * - ECO top on round 3, whole sign-off (d08b0bf)
     - ``inhassoro_sca_eco``
     - GDS and sign-off
     - +10.0
     - 0
     - +2.4 FF
     -
     - pass
     -
     - *ECO revision*
   * - ECO 2 repair round 4, trial and make (b1b91b3)
     - ``sca_stats_eco``
     - GDS and sign-off
     - -16.0
     - -16.0
     - +10.0 FF
     -
     - 0
     -
     - *ECO revision*
   * - ECO top on round 4, checks without drc and LVS (b1b91b3)
     - ``inhassoro_sca_eco``
     - sign-off, 21 checks
     - +10.0
     - 0
     - +2.4 FF
     -
     - not run
     -
     - *ECO revision*
   * - ECO 2 repair round 5, first form stopped in its route (trial)
     - ``sca_stats_eco``
     - detailed route
     -
     -
     -
     -
     - not run
     -
     - *ECO revision*
   * - ECO 2 repair rounds 5 and 6, trial and make (d832e65)
     - ``sca_stats_eco``
     - detailed route (round 6: GDS and sign-off)
     - -1.8, +12.5
     - -1.8, 0
     - +9.9, +10.1 FF
     -
     - 0, 0
     -
     - *ECO revision*
   * - ECO top with the reset buffer swap, whole sign-off (4f14e04)
     - ``inhassoro_sca_eco``
     - GDS and sign-off
     - +13.3
     - 0
     - +2.4 FF
     -
     - pass
     -
     - *ECO revision*
   * - Base revision from a clean checkout (fe864d8)
     - every level
     - GDS and sign-off
     - as at 28d316e and 701c3e2
     -
     -
     -
     -
     -
     - *Sign-off from a clean checkout*
   * - Both revisions from a clean checkout (b1b91b3 to db19cdf), stopped
     - every level
     - base revision complete (top OPEN on its goals), lane ECO signed off; ECO 2 and the ECO top unfinished
     - as in the main build folder
     -
     -
     -
     -
     -
     - *Sign-off from a clean checkout*

   * - Last-beat RTL: lane rebuilt with ``in_idle`` (3a07709)
     - ``sca_hash_lane``
     - GDS and sign-off (SIGNOFF PASS)
     - +3.6
     - 0
     - +8.9 FF
     - 0
     - 0
     - 3,980.7
     - *Sign-off of the last-beat RTL*
   * - Last-beat RTL: ``sca_stats`` rebuilt, unchanged
     - ``sca_stats``
     - GDS and sign-off (SIGNOFF PASS)
     - +5.2
     - 0
     - +6.3 FF
     - 0
     - 0
     - 6,502.7
     - *Sign-off of the last-beat RTL*
   * - Last-beat RTL, first top (3a07709), stopped
     - ``inhassoro_sca``
     - clock tree
     - -221.9
     - -1,665
     - +1.8 FF
     -
     -
     -
     - *Sign-off of the last-beat RTL*
   * - Walk start registered at the walkers (2f72b37), stopped
     - ``inhassoro_sca``
     - clock tree
     - -50.5
     - -877
     - -1.8 FF
     -
     -
     -
     - *Sign-off of the last-beat RTL*
   * - Walk readiness from one register, node 0's start registered (05b57bf)
     - ``inhassoro_sca``
     - GDS and sign-off (OPEN on the throughput goal alone at 6ba6d33; levels failed at 805c218 on a stale lane run)
     - +18.3
     - 0
     - +5.6 FF
     - 0
     - 0
     - 5,588.9
     - *Sign-off of the last-beat RTL*
   * - ECO 1 on the new lane, every signal net routed again (805c218)
     - ``sca_hash_lane_eco``
     - GDS and sign-off (SIGNOFF PASS)
     - +4.7
     - 0
     - +8.2 FF
     -
     - 0 (104 before the reroute)
     - 3,984.6
     - *Sign-off of the last-beat RTL*
   * - ECO 2 and its six repair rounds on the rebuilt ``sca_stats``
     - ``sca_stats_eco``
     - GDS and sign-off (SIGNOFF PASS)
     - +8.1
     - 0
     - +10.1 FF
     -
     - 0
     -
     - *Sign-off of the last-beat RTL*

   * - ECO top of the last-beat RTL (2f74683)
     - ``inhassoro_sca_eco``
     - GDS and sign-off (FAIL on hold, open on throughput)
     - +18.3
     - 0
     - -3.65 FF
     -
     - 0
     - 5,588.9
     - *Sign-off of the last-beat RTL*
   * - Same, two forward registers to RVT (d39a664)
     - ``inhassoro_sca_eco``
     - GDS and sign-off (OPEN on the throughput goal alone)
     - +18.3
     - 0
     - +2.7 FF
     -
     - 0
     - 5,588.9
     - *Sign-off of the last-beat RTL*

   * - Clock alignment, first version (e504d7b)
     - ``inhassoro_sca``
     - GDS and sign-off (setup -8.0 ps at SS; stopped)
     - -8.0
     -
     -
     -
     - 0
     -
     - *Clock alignment across the levels*
   * - Clock alignment with setup margins (a3e9a3c)
     - ``inhassoro_sca``
     - GDS and sign-off to LVS (stopped before drc); flat func setup -58.4 ps on ``scan_in[2]``
     - pass
     -
     - pass
     -
     - 0
     -
     - *Clock alignment across the levels*
   * - Clock alignment without the scan input delay cell (a8b2455), run at e6244ae
     - ``inhassoro_sca``
     - GDS and sign-off (OPEN on the throughput goal alone); flat timing and clock pass
     - +14.6
     - 0
     - +3.5 FF
     -
     - 0
     - 5,636.8
     - *Clock alignment across the levels*
   * - Clock alignment with delay taken off late partition feeds (3380a7f, taken back at ed8a211)
     - ``inhassoro_sca``
     - GDS and sign-off (FAIL on one slew pin, ``clkrelay_0/A`` 332.3 ps); flat timing and clock pass in both revisions
     - +14.6
     - 0
     - +4.7 FF
     -
     - 0
     -
     - *Clock alignment across the levels*
   * - ECO top of the aligned top (e6244ae)
     - ``inhassoro_sca_eco``
     - GDS and sign-off (OPEN on the throughput goal alone); skew across the levels 102.2 ps
     - +14.6
     - 0
     - +3.5 FF
     -
     - 0
     - 5,636.8
     - *Clock alignment across the levels*
   * - Clock alignment with delay taken off late partition feeds and unloaded clock buffers removed (901a81d)
     - ``inhassoro_sca``
     - GDS and sign-off (OPEN on the throughput goal alone); flat timing and clock pass, 89.9 ps across the levels
     - +14.6
     - 0
     - +4.7 FF
     -
     - 0
     - 5,637.7
     - *Clock alignment across the levels*
   * - ECO top of the aligned top (901a81d)
     - ``inhassoro_sca_eco``
     - GDS and sign-off (OPEN on the throughput goal alone); flat timing and clock pass, 81.2 ps across the levels
     - +14.6
     - 0
     - +4.7 FF
     -
     - 0
     - 5,637.7
     - *Clock alignment across the levels*
   * - Top of the one-color release RTL (c8164d6, flow of 901a81d)
     - ``inhassoro_sca``
     - global route, stopped in hold repair (2,400 endpoints, no second iteration in three hours)
     - -251.9
     - -5,034.5
     - -178.8 FF
     - 350
     -
     -
     - *One-color release of the last beat*
   * - Top of c8164d6 with the output FIFO drawn into one block (trial, not committed)
     - ``inhassoro_sca``
     - global route, before repair (tree stage -104.1 ps after legalizing); stopped
     - -10,777.2
     - -3,257,528.5
     - -269.8 FF
     - 333,542
     -
     -
     - *One-color release of the last beat*
   * - Top of c8164d6 with the FIFO block under its write side (trial, not committed)
     - ``inhassoro_sca``
     - tree stage (-74.2 ps after legalizing); global route stopped in its 25th iteration
     - -74.2
     - -315.3
     - +4.4 FF
     -
     -
     -
     - *One-color release of the last beat*
   * - Top of c8164d6 with the second global placement (a190a0d)
     - ``inhassoro_sca``
     - detailed route, stopped after its 15th optimization iteration (553 violations); global route's repair left 256 nets with detours beside ``u_stats``
     - -9,555.2
     - -662,279.9
     - +4.9 FF
     - 0 (congestion left by the incremental route)
     - 553 (unfinished)
     -
     - *Second global placement of the top*
   * - Global route of a190a0d's tree stage with the walkers alone taking the extra hold margin (scratch run of the stage, the change of 4833fac)
     - ``inhassoro_sca``
     - global route, after repair
     - -16.5
     - -29.3
     - +4.5 FF
     - 0
     -
     -
     - *Second global placement of the top*
   * - Top of 4833fac (``make gds-inhassoro_sca``, six threads)
     - ``inhassoro_sca``
     - global route, after repair (the same figures as the scratch run); its detailed route was started
     - -16.5
     - -29.3
     - +4.5 FF
     - 0
     -
     -
     - *Second global placement of the top*
   * - Top of 5b95443 (``make gds-inhassoro_sca``, six threads), global route
     - ``inhassoro_sca``
     - global route, after repair
     - -13.0
     - -72.0
     - +5.0 FF
     - 0
     -
     -
     - *Top layout of the two-color RTL*
   * - Top of 5b95443, detailed route and ECO stage
     - ``inhassoro_sca``
     - ECO stage, routed
     - +16.9
     - 0
     - +5.0 FF
     -
     - 0
     -
     - *Top layout of the two-color RTL*
   * - Top of 5b95443, clock alignment
     - ``inhassoro_sca``
     - clock alignment, routed
     - -3.9
     - -3.9
     - +4.9 FF
     -
     - 0
     -
     - *Top layout of the two-color RTL*
   * - Top of 83c8542, threshold swaps and finish
     - ``inhassoro_sca``
     - GDS; sign-off fails on IR drop alone
     - +30.5 (flow)
     - 0
     - +4.9 FF
     -
     - 0
     - 5,693.2
     - *Top layout of the two-color RTL*

.. toctree::

   placement
   lane_throughput
   lane_route
   routing
   pass2
   pass3
   pass4
   pass5
   pass6
   pass7
   pass8
   pass9
   pass10
   lane_streamed
   handoff_base
   pass11
   eco2_stats
   eco_revision
   clean_signoff
   latency_hold
   latency_signoff
   clock_align
   single_color
   second_placement
   two_color_release
   top_two_color
