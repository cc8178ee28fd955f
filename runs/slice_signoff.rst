=======================================
Slice back end and sign-off (S3 and S4)
=======================================

1. Run
======

The placed slice of run S2 was taken through scan stitching, the clock tree,
routing, antenna repair, fill and GDS by the flow of commit 2e97ec9, and the
whole ``signoff`` run of ``amo_slice`` was made on the result. The scan
stitching gave six chains of 520 and 521 flip-flops. The detailed router
ended with no violation and the antenna check with none.

2. Results
==========

The sign-off figures are listed below. Every check passed but two.

.. table:: Sign-off figures of run S3

   ==========================  =========================  =============
   Figure                      Value                      Limit
   ==========================  =========================  =============
   setup slack, func, SS       +28.0 ps                   0
   hold slack, func, FF        +4.6 ps                    0
   clock skew                  45.1 ps                    80 ps
   clock latency               337.7 ps                   600 ps
   clock slew at TT            24.1 ps                    60 ps
   port skew                   18.5 ps                    --
   static IR drop              0.25%                      0.5%
   DRC violations              0                          0
   router violations           0                          0
   utilization                 50.5%                      52%
   placed cells                26,148                     --
   power, workload             17.0 mW (14.7 in SRAMs)    --
   mutants, all and control    86.7% and 90.0%            85% and 70%
   ==========================  =========================  =============

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
           fail synth/test=axil: fails from ones: %Error: amo_ingress.sv:236:
           Assertion failed in amo_tb.dut.u_ingress0: 'assert' failed.
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL amo_slice (not signed off): 26 passed; failed: gatesim, record

The gate-level runs start every register at 1. The top's reset stage then
reads 1 before the first reset, so the ingress check of its skid count ran at
the first edge on an unreset count of 3. Commit 7eac83a holds the top's checks
until the reset port has been seen low, which leaves the logic unchanged. The
slice's own checks still fire at the first edge when the slice is simulated
as RTL from such a start, which the top's gate-level runs will do. The record
check wants a committed runs/signoff.csv row, which is written once a whole
run passes. Both items are in signoff/pending.

The project's rule report found 90.0% of the 1,150.7 um of clock trunk on M5
and M6, against 95%. The rest is 6 to 9 um of pin access on M2 to M4 at each
clock gate. The other project checks passed on this database: 97.3% of the
flip-flops behind gates with real enables, no SLVT cell, the reserved M6
tracks free of signal wires, every listed cell padded, skew 48.0 ps and
insertion 390.6 ps at SS, and a scan shift through all six chains.

.. image:: amo_slice_routed.png

3. Rebuild and passing run (S4)
===============================

The slice was built again from the flow of commit 2e97ec9 with the RTL of
commit 7eac83a, whose slice logic is unchanged. The testbench of commit
9f5602d switches the design's assertions off until the power-on reset has
reached every register, so the gate-level runs of the top no longer judge the
slice's RTL before its reset. The whole run on this database passes:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  drc          3 of 3 items passed, 934 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures that moved from run S3 are listed below.

.. table:: Run S3 against run S4

   ==========================  =========  =========
   Figure                      S3         S4
   ==========================  =========  =========
   setup slack, func, SS       +28.0 ps   +26.4 ps
   hold slack, func, FF        +4.6 ps    +6.0 ps
   clock skew                  45.1 ps    45.6 ps
   clock latency (mean, SS)    337.7 ps   338.5 ps
   clock slew at TT            24.1 ps    25.0 ps
   port skew                   18.5 ps    17.8 ps
   utilization                 50.5%      50.8%
   mutants, all and control    93.3%/90%  93.3%/90%
   ==========================  =========  =========

The rule report on S4 gives 88.0% of the 1,147.7 um of trunk on M5 and M6.
132.7 um of the 137.8 um below M5 lies within one routing cell of one of the
281 trunk pins, so the shortfall is pin access at the clock gates. The row
stays in signoff/pending.

4. Not run
==========

The SRAM Liberty is typical-only, so the timing of the macros is derated by
10% and is an estimate.
