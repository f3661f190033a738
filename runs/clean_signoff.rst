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

Both revisions, started at b1b91b3
----------------------------------

``make signoff`` (both revisions: ``ECO_PARTITIONS`` and ``ECO_TOP`` at
their defaults) ran on a fresh clone beside the project's checkout, so that
the lock check had its lock, with an empty ``HOME``, only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` in its environment,
and its own ``build/`` folder, empty at the start. It started at commit
b1b91b3. The clone was fast-forwarded four times while it ran: to d832e65
(repair rounds 5 and 6) before any step of ``sca_stats_eco`` had started,
and to 8c69587 (the ECO top's stage), 4f14e04 and db19cdf (records) before
any step of the ECO top; the commits between change only the ECO revision's rules and
scripts, records and documents, and every step reads its files when it
starts. From about 80 minutes in, the run had a lower scheduling priority
than the ECO runs in the main build folder. Steps that need no other step
ran side by side, three at a time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - base-partitions (both partitions to GDS)
     - pass
     - 4,638 s
   * - four-state
     - pass
     - 73 s
   * - base-views
     - pass
     - 271 s
   * - signoff-sca_hash_lane
     - pass (SIGNOFF PASS, 28 checks)
     - 1,560 s
   * - signoff-sca_stats
     - pass (SIGNOFF PASS, 28 checks)
     - 1,965 s
   * - floorplan check, lane
     - pass
     - 23 s
   * - floorplan check, ``sca_stats``
     - pass
     - 30 s
   * - eco-sca_hash_lane_eco (ECO 1 to GDS)
     - pass
     - 1,955 s
   * - eco-sca_stats_eco (ECO 2 and its repair rounds to GDS)
     - not finished when the run was stopped
     - -
   * - base-top (the top to GDS)
     - pass
     - 7,827 s
   * - signoff-sca_hash_lane_eco
     - pass (SIGNOFF PASS, 29 checks)
     - 1,654 s
   * - scan-shift-sca_hash_lane_eco
     - pass
     - 283 s
   * - signoff-inhassoro_sca
     - open (SIGNOFF OPEN on the goals alone, 28 checks passed)
     - 5,061 s
   * - cell-report
     - pass
     - 13 s
   * - scan-shift
     - pass
     - 1,157 s
   * - floorplan check, top
     - pass
     - 64 s
   * - flat-timing (flat timing and clock report, base revision)
     - pass (func SS setup +2.6 ps, FF hold +2.4 ps, as in the main build folder)
     - 857 s
   * - every other step
     - not started (each needs an unfinished step)
     - -

When this record was written, the base revision's steps had all finished
as before (the top OPEN on its goals alone), and ``eco-sca_stats_eco`` was
in its fifth repair round; the run was stopped soon after. The
layouts that it finished are byte-identical to those of the main build
folder (``final.odb`` of ``sca_hash_lane``, ``sca_stats``,
``sca_hash_lane_eco`` and ``inhassoro_sca``, and ``14_eco.odb`` of ECO 2's
stage and its first four repair rounds; the top's GDS differs only in its
date stamp), and the sign-off runs wrote the same figures to
``runs/signoff.csv`` (the clone's copy shows no change). The run needs
about seven hours on this machine: the two partitions take 77 minutes,
ECO 2's stage 64 minutes and its six repair rounds about two and a half
hours on eight threads, before the sign-off of ``sca_stats_eco`` and the
ECO top (about 25 and 75 minutes). Since every stage is redone only when the content of its
inputs changes, running ``make signoff`` again in the same clone and
folder redoes the sign-off runs and measures and only the stages that
were not finished.
