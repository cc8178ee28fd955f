================================
Slice back end and sign-off (S3)
================================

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

3. Not run
==========

The whole run was not repeated after commit 7eac83a. The SRAM Liberty is
typical-only, so the timing of the macros is derated by 10% and is an
estimate.
