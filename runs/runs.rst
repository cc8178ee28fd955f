=====================
Marshland-AMO run log
=====================

1. Runs
=======

Every flow run that decided something is listed below, newest last. For a
placed run, timing is the flow's own report on placement parasitics at SS
(setup) and FF (hold), with scan flops, clock gates, 5% OCV and the 40 ps and
8 ps uncertainties in, and ideal clocks, and overflow is from a trial global
route. For a routed run, timing is from the whole ``signoff`` run where one
was made, else from the flow's own report on its SPEF, as noted. Area is the
die. Figures that rest on the typical-only SRAM models are estimates.

.. table:: Run table

   ====  ==========  =========  =======  =====  ==========  ========  =====  ==================  =======================================
   Run   Level       Stage      WNS ps   TNS    Hold ps     Overflow  DRC    Area um             Commit and note
   ====  ==========  =========  =======  =====  ==========  ========  =====  ==================  =======================================
   S1    amo_slice   placed     +74.7    0      +9.9        0         --     125.9 x 125.9       6fec549, WINDOW_DEPTH 16, 39,181 cells
   S2    amo_slice   placed     +108.5   0      +10.0       0         --     114.7 x 114.7       60a9424, WINDOW_DEPTH 10, 25,194 cells
   T1    amo_top     placed     -7.6     -7.6   +8.2        0         --     291.1 x 265.7       60a9424 with the S1 slice views
   T2    amo_top     placed     +16.0    0      +8.0        0         --     268.8 x 243.5       0f0d779 with the S2 slice views
   S3    amo_slice   routed     +28.0    0      +4.6        0         0      114.7 x 114.7       2e97ec9, routed, GDS, sign-off run
   S4    amo_slice   routed     +26.4    0      +6.0        0         0      114.7 x 114.7       rebuild of S3, SIGNOFF PASS
   T3    amo_top     routed     +25.2    0      +10.1       0         --     268.8 x 243.5       1349271, tree builder's tree; global route
   T4    amo_top     routed     +15.9    0      +0.6        0         0      268.8 x 243.5       7baaf5b, slice trunk; sign-off, 4 fail
   T5    amo_top     routed     +26.4    0      +13.4       0         --     268.8 x 243.5       afff6bd, balanced; flat run, 2 fail
   T6    amo_top     routed     +60.3    0      +3.4        0         --     268.8 x 243.5       b718d12, leaf buffers; flow SPEF
   T7    amo_top     routed     +61.2    0      +2.6        0         0      268.8 x 243.5       169e188, median split; sign-off, 1 fail
   T8    amo_top     routed     +59.8    0      +1.0        0         0      268.8 x 243.5       39bc97a, SIGNOFF PASS
   ====  ==========  =========  =======  =====  ==========  ========  =====  ==================  =======================================

Run S3 is the slice's whole ``signoff`` run on its routed database, with
parasitics extracted by the sign-off command, and S4 the same on the slice's
rebuild. T3 gives the global route's own timing, T5 the project's flat run
over both levels, and T6 the flow's report on its SPEF, because their sign-off
runs were stopped or not made.

2. Records
==========

The records are kept beside this table, one per decision:

- Slice placement and the window depth (runs S1 and S2)
- Top placement (runs T1 and T2)
- Slice back end and sign-off (runs S3 and S4)
- Top back end and sign-off (runs T3 to T8)
