ECO revision
============

This record covers the ECO stages of the ECO revision on the base databases
that ``main`` rebuilt at 28d316e (partitions) and 701c3e2 (top): ECO 1 on
the lane (``make gds-sca_hash_lane_eco``), ECO 2 on ``sca_stats`` (``make
gds-sca_stats_eco``) and the ECO top (``make gds-inhassoro_sca_eco``). Both
partition stages synthesize the sources with both ECOs, so ECO 2's stage
was renamed from ``sca_stats_eco2`` (run record *ECO 2 on the statistics
partition*) and its patch is the same byte for byte.

ECO 1 on the lane
-----------------

The ECO sources synthesized to 23,608 cells (base 23,698). Four runs of the
stage decided its form.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Outcome
   * - 1 (526dd70)
     - 24 changed sinks, 134 cells, 2 flops
     - routed clean in 23 minutes, 0 cells moved; sign-off FAIL: equiv
       found 105 registers of ``u_merge`` different, and gate simulation,
       power and IR failed on the wrong netlist
   * - 2 (f18a27c)
     - 110 changed sinks, 523 cells and 207 inverters, 2 flops, 385 cells
       swept
     - signal 11 in ``global_route -end_incremental``
       (``GlobalRouter::updateDirtyRoutes``) after 10 minutes
   * - 3 (f18a27c, emptied nets kept until after the global route)
     - the same
     - incremental global route still in maze routing after 30 minutes,
       stopped
   * - 4 (650879d)
     - 24 masked outputs, 0 changed sinks, 37 cells and 2 flops
     - see below

Run 1 missed most of the change. ECO 1 masks bits 1:0 of each color
component ahead of the pixel compares, and a masked compare differs from the
exact one only where two pixels agree in every other bit, which uniform
random patterns almost never give. ``eco_diff.py`` therefore saw only the
24 key bits that the mask clears directly:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 180 s
           fail registers: 105 of 4125 registers' next states differ from the synthesised netlist: u_merge.key_pixel_slot[2], ...

Half of the patterns are now weighted by bus (commit f18a27c), which found
all 110 changed sinks, but copying the merge decisions and the key words
cone by cone gave 730 new cells in ``u_merge``, and the incremental global
route first crashed and then did not finish. The change lies in the data
that the compares read, not in the compares, so the patch now masks the 24
register outputs themselves (``eco/eco1/rectify.txt``, commit 650879d):

.. code-block:: text

   eco_diff: 24 register outputs masked, 138 loads moved to the masks
   eco_diff: 0 changed sinks, 2 new registers, 0 registers removed
   eco_diff: 11 cells copied, 1 inverters added, 10 base nets reused

That is 24 OR2 cells, the mask's inverter, the two tolerance flops and 12
cells of their enables, against the specification's estimate of about 40
gates. ECO 2's patch does not change with either step.

ECO 2 on the statistics partition
---------------------------------

The patch is the one of the earlier record: 4,142 cells (3,701 copied and
441 inverters), 34 flops added and 4 removed, and after the repairs on the
placement estimate setup +25.0 ps at SS and hold +5.1 ps at FF on the
touched paths, with 156 delay cells. The stage with the retry of commit
4eb4da8, which frees the nets of the pins that the router names, ran three
detailed routes in 7,586 s and stopped, each time in iteration 2 on other
base pins:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Violations after iterations 0 and 1
     - DRT-1231 on
   * - 1
     - 13,138, 1,714
     - ``u_nodes/base16[28]`` D, ``g_quadrant[3].u_accum/g_block[2].value[31]``
       D, ``g_quadrant[0].u_linebuf/stage[21]`` SE
   * - 2
     - 14,758, 3,329
     - ``u_hold/entries[373]`` D
   * - 3
     - 16,376, 4,921
     - ``request_set[1]`` SI

Freeing one net at a time does not converge, and every attempt costs a
whole detailed route. The router keeps the wires of the untouched nets and
finds access points only for the pins that it must route, so a base pin
beside a new cell has none when a later iteration rips up its net. The stage
now routes again, with the changed nets, the nets of every base cell within
0.6 um across or one row up or down of a changed cell (clock nets aside),
commit 6d78dc9. On ``sca_stats`` that is 21,910 cells.
