Sign-off from a clean checkout
==============================

``make signoff ECO_PARTITIONS= ECO_TOP=`` ran on a fresh clone of commit
fe864d8 with an empty ``HOME`` and its own ``build/`` folder, at a lower
scheduling priority beside the ECO runs. It covers the base revision
alone, since the ECO revision's top rules did not exist at that commit.
Steps that need no other step ran side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - four-state
     - pass
     - 80 s
   * - base-partitions (both partitions to GDS)
     - pass
     - 4,526 s
   * - base-views
     - pass
     - 444 s
   * - signoff-sca_hash_lane
     - pass (SIGNOFF PASS)
     - 1,662 s
   * - signoff-sca_stats
     - pass (SIGNOFF PASS)
     - 1,846 s
   * - floorplan checks, lane and ``sca_stats``
     - pass
     - 33 s, 46 s
   * - base-top (the top to GDS)
     - pass
     - 7,182 s
   * - cell-report
     - pass
     - 16 s
   * - floorplan check, top
     - pass
     - 45 s
   * - scan-shift (every routed chain, each level alone)
     - pass
     - 930 s
   * - signoff-inhassoro_sca
     - fail: SIGNOFF OPEN, open on its goals alone (27 checks passed)
     - 4,183 s
   * - flat-timing
     - not run by the script (it needed a passing top run); run by hand
       afterwards in the same clone, pass
     - 240 s

The partitions' sign-off figures equal those of the runs at 28d316e in the
main build folder, apart from the bench's own run time, and their GDS files
differ only in the stream's date stamp.

The top's run is OPEN on the throughput and latency goals of
``signoff/pending``, with every figure equal to the run of 701c3e2 but the
bench's run time. It passed 27 checks against 28 in the main build folder,
because the lock check has no lock to compare beside a clone under
``/var/cache`` and is not applicable there. The script then left flat
timing out, since it asked for a passing top run although flat timing only
reads the run's netlists and extractions. Commit 59dfd2e changed that: an
OPEN run is listed as open, and the steps that read it still run. Run by
hand in the clone (``make -j 4 flat-timing clock-tree
MEASURE_FAIL_ON_MISS=1``), flat timing and the clock report wrote files equal
to those of the main build folder, line for line: func SS setup +2.6 ps, FF
hold +2.4 ps, shift hold +6.3 ps at FF, 93.1 ps of skew across the levels at
SS and 87.7 ps at FF.

.. code-block:: text

   signoff-all:   signoff-inhassoro_sca            fail
   signoff-all:   flat-timing                      not run (a step that it needs did not pass)
   signoff-all: the ECO revision was not asked for (ECO_PARTITIONS and ECO_TOP empty)
   signoff-all: FAIL

So the base revision rebuilds from its committed files to the same
databases and figures. The whole run, both revisions together, has not been
made.
