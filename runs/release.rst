=========================
Release 1.0 build (R3)
=========================

1. Run
======

Run R3 is one ``make signoff`` of commit 7478b4c, the release commit, from a
fresh clone with an empty build folder, at the pinned thread counts of the
makefiles (8 threads for each level's flow, 7 for the sign-off runs beside
it). The clone stood beside the locked limits, so the sign-off ``lock`` check
compared them. The run took 80 min 14 s on 15 cores and ended with
``MAKE SIGNOFF FAIL: top-signoff/checks``, in which only the own rule check
failed, on the trunk share that stands in signoff/pending.

.. code-block:: text

   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS amo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECK rules/amo_slice/trunk_layers: FAIL 91.5% of 1118.0 um on 59 nets
     (M1 0.0, M2 12.7, M3 36.5, M4 45.6, M5 717.7, M6 305.5 um) (at least 95.0% on M5 and M6)
   CHECK rules/amo_top/trunk_layers: FAIL 93.6% of 1388.1 um on 47 nets
     (M1 0.0, M2 11.5, M3 37.2, M4 12.7, M5 26.9, M6 944.2, M7 355.7 um) (at least 95.0% on M6 and M7)
   CHECKS FAIL: check-rules
   MAKE SIGNOFF FAIL: top-signoff/checks

Commit 7478b4c differs from run R2's commit 65bd11d in the folds of repeated
flow code, which were each rebuilt to the same database before the release
(their commit messages give the checksums), the ECO stage's unchanged-write
step, the hand-off stage and the top's Liberty views. The slice's and the
top's databases of R3 have the same checksums as R2's at every stage that was
compared:

.. table:: Database checksums, R2 and R3

   ==========================  ============  ==================================
   Database                    Level         MD5, the same in R2 and R3
   ==========================  ============  ==================================
   ``base/4_1_cts.odb``        slice         ``aa5fffface6aca878600bc19ef81ee50``
   ``base/5_2_route.odb``      slice         ``513101b2588cb8b7b313000c1947e280``
   ``base/6_final.odb``        slice         ``691ada9dc8cb9217b00879ef8b234d01``
   ``base/6_final.odb``        top           ``727b5428466cb29497af9a6538c750dd``
   ``eco/6_1_fill.odb``        top           ``0689e2d279ceb8d3c6e7ed8a76002f9a``
   ==========================  ============  ==================================

2. Comparison with the README
=============================

Every figure of the README's table before the release, which came from run
R2, was compared with R3's reports (each level's report.json, the check logs
and the hand-off reports). All are the same to the last digit given, so the
table stands and now names R3. Two things differ from R2's run, neither of
them a figure:

.. table:: R3 against R2

   ===============================  ==========================================  ==========================================
   Item                             R2 (commit 65bd11d)                         R3 (commit 7478b4c)
   ===============================  ==========================================  ==========================================
   slice ``signoff``                FAIL on ``record`` at first, PASS (27)      PASS (29) at the first run
                                    after ``--record``
   top ``signoff``                  ``ir`` FAIL (stale bump table), PASS (28)   PASS (30) at the first run
                                    after fixes
   ``lock``                         not applicable (no locked limits beside     PASS, limits compared
                                    the clone)
   own power check                  stopped (missing folder), 11.4% on rerun    11.4% at the first run
   ``make signoff``                 70 min 33 s                                 80 min 14 s, with the hand-off stage
   ===============================  ==========================================  ==========================================

The top's Liberty views changed on purpose: they are now written from both
levels linked as one design, so the clock tree path of ``core_clk`` at SS
reads 357.0 to 480.6 ps, where R2's views, with the slices as Liberty cells,
read a maximum of 130.5 ps, the arrival at the slice pins.

3. Hand-off
===========

``make handoff`` wrote build/handoff from the R3 databases: for each level
the GDS, the LEF abstract, the netlist, Liberty and SPEF at the slow,
typical and fast corners, and an SDC for each mode and corner, 15 files a
level, with the read-back results and the two reports below. Every SDC was read back by ``sta`` alone
on its netlist:

.. code-block:: text

   CHECK handoff_sdc/amo_slice/func/slow: PASS 0 warnings or errors reading
     amo_slice_func_slow.sdc on 6_final.v (none)
   ... the same for the other 11 files of both levels and both modes
   CHECK handoff_sdc/amo_top/shift/fast: PASS 0 warnings or errors reading
     amo_top_shift_fast.sdc on 6_final.v (none)

Rule report (rule_report.txt), the result lines:

.. code-block:: text

   CHECK rules/amo_slice/trunk_layers: FAIL 91.5% of 1118.0 um on 59 nets (...) (at least 95.0% on M5 and M6)
   CHECK rules/amo_slice/trunk_spacing: PASS 0 of 59 trunk nets without CLOCK_TRUNK
   CHECK rules/amo_slice/padding: PASS 0 of 9531 padded cells without a free site beside them
   CHECK rules/amo_slice/reserved_tracks: PASS 0 of 2049 M6 signal shapes in 55 bands
   CHECK rules/amo_top/trunk_layers: FAIL 93.6% of 1388.1 um on 47 nets (...) (at least 95.0% on M6 and M7)
   CHECK rules/amo_top/trunk_spacing: PASS 0 of 47 trunk nets without CLOCK_TRUNK
   CHECK rules/amo_top/padding: PASS 0 of 4054 padded cells without a free site beside them
   CHECK rules/amo_top/reserved_tracks: PASS 0 of 3391 M6 signal shapes in 220 bands

Power report (power_report.txt), the result lines:

.. code-block:: text

   POWER amo_slice workload 2.3295 mW
   POWER amo_top workload 4.0723 mW
   POWER amo_slice idle 0.2463 mW
   POWER amo_top idle 0.5445 mW
   CHECK power_ratio: PASS 11.4% (1.530 of 13.390 mW standard-cell power, 4 slices and the top) (at most 15.0%)
   CHECK gating/amo_slice: PASS 97.3% (3039 of 3123 flip-flops; 161 gates, 2 always enabled) (at least 90.0%)
   CHECK gating/amo_top: PASS 98.2% (1574 of 1603 flip-flops; 58 gates, 6 always enabled) (at least 90.0%)
   CHECK gating/block: PASS 97.4% (13730 of 14095, 4 slices and the top) (at least 90.0%)

4. Cases and CI
===============

``make check-cases`` on the R3 build passed in 15 min 18 s: each of the 19
bad inputs failed its own check, the two hand-off SDC cases among them.

.. code-block:: text

   CASE handoff_sdc/case/renamed_port: failed as it must
   CHECK handoff_sdc/case/renamed_port: FAIL 1 warnings or errors reading renamed_port.sdc on 6_final.v (none)
     Warning 366: renamed_port.sdc line 19, port 'core_reset_n' not found.
   CASE handoff_sdc/case/unknown_command: failed as it must
   CHECK CASES PASS

``.ci/run`` from a clean clone of commit bba231a, which adds only this
record and the documents to the release commit, passed in 7 min 19 s with
an empty HOME.

5. Not run
==========

The views were not used in a chip-level placement, timing or GDS merge. No
capture mode was timed and no ATPG was run. ``make signoff`` was not run
again on the commits after 7478b4c. Those change documents and records,
and one commit folds the hand-off constraint writer's tree-constraint lines
into ``read_built_tree_sdc``. That writer was run again on the R3 databases
for all twelve modes and corners, and each SDC was the same byte for byte as
R3's; the two hand-off cases failed as they must. The trunk share stays below its target, as listed in
signoff/pending.
