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
   S5    amo_slice   routed     +18.3    0      +7.1        0         0      113.4 x 113.4       f65ce36 outline, flow SPEF, trunk 87.8%
   S6    amo_slice   routed     +19.5    0      +9.2        0         0      113.4 x 113.4       dcf3543 guides, trunk 91.5%
   S7    amo_slice   global     --       --     --          0         --     113.4 x 113.4       gates padded, trunk routed alone
   S8    amo_slice   clocked    --       --     --          --        --     113.4 x 113.4       latency after gates, stopped at CTS
   T9    amo_top     routed     +45.8    0      +4.9        0         0      266.1 x 240.8       f65ce36 on S5 views, trunk 92.0%
   T10   amo_top     routed     +40.7    0      -0.2        0         0      266.1 x 240.8       dcf3543, trunk lane, trunk 93.2%
   T10E  amo_top     ECO        +40.1    0      +8.1        0         0      266.1 x 240.8       01a9567 ECO stage on T10
   S6E   amo_slice   ECO        +19.5    0      +10.3       0         0      113.4 x 113.4       01a9567 ECO stage on S6
   R1    both        stopped    --       --     --          --        --     --                  2a65c0e clean build, top floorplan failed
   R2    amo_slice   ECO        +19.5    0      +10.3       0         0      113.4 x 113.4       65bd11d clean build, SIGNOFF PASS
   R2    amo_top     ECO        +33.8    0      +8.3        0         0      266.1 x 240.8       65bd11d clean build, SIGNOFF PASS
   R3    amo_slice   ECO        +19.5    0      +10.3       0         0      113.4 x 113.4       7478b4c release 1.0, SIGNOFF PASS
   R3    amo_top     ECO        +33.8    0      +8.3        0         0      266.1 x 240.8       7478b4c release 1.0, SIGNOFF PASS
   S9    amo_slice   clocked    --       --     --          --        --     113.4 x 113.4       spine and ribs, gates as placed
   S10   amo_slice   clocked    --       --     --          --        --     113.4 x 113.4       gates at their registers, 827 buffers
   S11   amo_slice   clocked    --       --     --          --        --     113.4 x 113.4       large gates ICGx5
   S12   amo_slice   routed     +13.1    0      +12.0       0         0      113.4 x 113.4       clones, trunk 91.0%
   S13   amo_slice   stopped    +18.9    0      +11.8       0         --     113.4 x 113.4       split ribs, M3 bars, not converging
   S14   amo_slice   routed     +18.9    0      +11.8       0         0      113.4 x 113.4       M3 over gate pins, trunk 95.0%
   S15   amo_slice   routed     +18.9    0      +11.8       0         0      113.4 x 113.4       M3 over whole pins, trunk 94.8%
   S16   amo_slice   routed     --       --     --          0         0      113.4 x 113.4       drivers off the spine row, 94.6%
   S17   amo_slice   routed     +19.4    0      +11.8       0         0      113.4 x 113.4       short ribs whole, clones of 32, 93.5%
   R4a   amo_slice   stopped    +10.1    0      +12.0       --        --     113.4 x 113.4       2dc1229, DRT-0255 at the clock pin
   S18   amo_slice   routed     --       --     --          0         0      113.4 x 113.4       R4a's global route, pin widened, 91.4%
   R4b   amo_slice   stopped    --       --     --          --        --     113.4 x 113.4       9a9be52, stopped after S18
   S19   amo_slice   routed     --       --     --          0         0      113.4 x 113.4       as S18, M3 over whole gates, 95.2%
   R4c   both        stopped    +47.6    0      +8.1        0         --     266.1 x 240.8       7502cff, port_buffers, top ECO slew
   R4    amo_slice   ECO        +28.9    0      +10.2       0         0      113.4 x 113.4       ef4cd13 release 1.1, SIGNOFF PASS, 94.4%
   R4    amo_top     ECO        +49.3    0      +7.9        0         0      266.1 x 240.8       ef4cd13 release 1.1, SIGNOFF PASS, 95.4%
   S20   amo_slice   trunk      --       --     --          --        0      113.4 x 113.4       R4's global route, trunk alone, 94.6%
   S21   amo_slice   trunk      --       --     --          --        2      113.4 x 113.4       wide M5 blockages by the ribs, 17.7%
   S22   amo_slice   trunk      --       --     --          --        0      113.4 x 113.4       one-track M5 strips, 91.0%
   S23   amo_slice   trunk      --       --     --          --        0      113.4 x 113.4       strips clear of the driver row, 93.0%
   S24   amo_slice   trunk      --       --     --          --        0      113.4 x 113.4       trunk globally routed alone, 95.3%
   S25   amo_slice   trunk      --       --     --          --        0      113.4 x 113.4       no layer adjustment, 95.4%
   S26   amo_slice   routed     --       --     --          0         0      113.4 x 113.4       M3 gap strips, trunk held, 95.6%
   R5    amo_slice   ECO        +34.5    0      +9.8        0         0      113.4 x 113.4       4aba2d0, SIGNOFF PASS, 95.6%
   R5    amo_top     stopped    +48.4    0      +7.8        0         --     266.1 x 240.8       4aba2d0, top ECO slew at slice pins
   R6    amo_slice   ECO        +34.5    0      +9.8        0         0      113.4 x 113.4       cad2ae4 release 1.2, SIGNOFF PASS, 95.6%
   R6    amo_top     ECO        +50.9    0      +8.8        0         0      266.1 x 240.8       cad2ae4 release 1.2, SIGNOFF PASS, 95.2%
   P1    amo_top     ECO        +34.0    0      +7.9        0         0      266.1 x 240.8       e006e26 on R6 from resize, 90 um wires, 95.0%
   P4    amo_top     routed     --       --     --          0         --     266.1 x 240.8       0e91055 from synthesis, 94.5% of 44 nets
   T12   amo_top     trunk      --       --     --          --        --     266.1 x 240.8       top trunk globally routed alone, 93.4%
   T13   amo_top     trunk      --       --     --          --        --     266.1 x 240.8       top trunk alone on full-route guides, 95.6%
   P5    amo_top     ECO        +27.1    0      +8.0        0         0      266.1 x 240.8       9c08f38, top trunk first and held, 96.0%
   R7a   amo_slice   stopped    --       --     --          --        --     113.4 x 113.4       9c08f38, budget file missing in synthesis
   R7    amo_slice   ECO        +34.5    0      +9.8        0         0      113.4 x 113.4       9acdb72 release 1.3, SIGNOFF PASS, 95.6%
   R7    amo_top     ECO        +27.1    0      +8.0        0         0      266.1 x 240.8       9acdb72 release 1.3, SIGNOFF PASS, 96.0%
   P6    amo_top     ECO        +14.4    0      +7.7        0         0      266.1 x 240.8       top at its input edges, slew fail at scan_in
   P7    amo_top     stopped    --       --     --          --        --     266.1 x 240.8       held pin nets reconnected by the trunk route
   P8    amo_top     ECO        +2.3     0      +8.6        0         0      266.1 x 240.8       port buffers, root balance sized, flat -16.1
   P9    amo_top     ECO        +13.4    0      +8.1        0         0      266.1 x 240.8       gate balance ahead of gates, flat +1.0
   P10   amo_top     ECO        -8.9     --     +8.4        0         0      266.1 x 240.8       event capture on the free clock, 6 threads
   P11   amo_top     ECO        -13.0    --     +6.7        0         0      266.1 x 240.8       b67743b, port buffers beside their pins
   P12   amo_top     ECO        +11.7    0      +6.7        0         0      266.1 x 240.8       e6fbcf4, ECO setup repair on P11
   R8    amo_slice   ECO        +34.5    0      +9.8        0         0      113.4 x 113.4       e6fbcf4 release 1.4, SIGNOFF PASS, 95.6%
   R8    amo_top     ECO        +55.4    0      +6.7        0         0      266.1 x 240.8       e6fbcf4 release 1.4, SIGNOFF PASS, 95.4%
   R9a   amo_slice   stopped    --       --     --          --        --     143.6 x 143.6       8cef225, stopped at the tree stage
   R9b   amo_slice   ECO        -23.1    --     +5.1        0         0      143.6 x 143.6       db380bc, ECO check fail, 92.2%
   P13   amo_slice   ECO        -4.9     --     +5.0        0         0      143.6 x 143.6       R9b base, ECO setup and slew repair
   P14   amo_slice   ECO        +13.8    0      +5.0        0         0      143.6 x 143.6       R9b base, ECO setup margin 30 ps
   P15   amo_slice   trunk      --       --     --          --        --     143.6 x 143.6       R9b route, five-track rib band, 96.5%
   P16   amo_slice   trunk      --       --     --          --        --     143.6 x 143.6       R9b route, fences after routing, 84.7%
   P17   amo_top     routed     -15.2    --     +10.0       0         --     326.6 x 301.3       R9b slice views, 93.8%, crash first
   R9    amo_slice   ECO        +20.5    0      +1.7        0         0      143.6 x 143.6       e694c6c, IR 0.58%, 96.5%
   R9    amo_top     ECO        -7.2     -7.2   +8.7        0         0      326.6 x 301.3       7e6b3c2, SIGNOFF FAIL, 94.9%
   P18   amo_top     trunk      --       --     --          --        --     326.6 x 301.3       R9's global route, trunk alone, 94.6%
   P19   amo_top     trunk      --       --     --          --        --     326.6 x 301.3       as P18, M6 strips by the stacks, 66.7%
   P20   amo_slice   routed     -13.7    --     +8.1        0         0      143.6 x 143.6       R9 placement, drivers off spine, 96.8%
   P20E  amo_slice   ECO        +26.0    0      +2.5        0         0      143.6 x 143.6       new-session route, clock slew 64.8 ps
   P21   amo_top     ECO        -277.7   --     +7.9        0         0      326.6 x 301.3       scan pins under the slices, 33 slew
   P22   amo_top     global     --       --     --          0         --     326.6 x 301.3       P21's tree, die margin blocked
   P23   amo_top     ECO        +24.6    0      +8.6        0         0      326.6 x 301.3       east-edge scan pins, 4 slew, 96.3%
   P24   amo_top     ECO        +34.5    0      +8.3        0         0      326.6 x 301.3       test inputs under the strip, 96.7%
   P25   amo_slice   ECO        +23.7    0      +1.1        0         0      143.6 x 143.6       P20 base, far-arm leaf buffers
   R10   amo_slice   ECO        +23.7    0      +1.1        0         0      143.6 x 143.6       76eaba2, SIGNOFF PASS, skew 81.5 ps
   R10   amo_top     ECO        +53.1    0      +9.1        0         4      326.6 x 301.3       76eaba2, SIGNOFF FAIL routing, 97.4%
   P26   amo_slice   ECO        +27.0    0      +0.3        0         0      143.6 x 143.6       P20 base, arm split above 60 ps, 74.7 ps
   P27   amo_top     ECO        --       --     --          --        0      326.6 x 301.3       R10 ECO layout, route pass trunk unheld
   P28   amo_slice   ECO        +27.0    0      +0.3        0         0      143.6 x 143.6       22c300c ECO stage on P20, as P26
   P29   amo_top     ECO        +33.6    0      +9.1        0         0      326.6 x 301.3       22c300c ECO stage on R10's top base
   R11   amo_slice   ECO        +27.0    0      +0.3        0         0      143.6 x 143.6       778687a, SIGNOFF PASS, skew 74.7 ps
   R11   amo_top     ECO        +62.3    0      +9.0        0         0      326.6 x 301.3       778687a, SIGNOFF PASS, 97.4%
   R12   amo_slice   ECO        +27.0    0      +0.3        0         0      143.6 x 143.6       40880c4, SIGNOFF PASS, bench change only
   R12   amo_top     ECO        +62.3    0      +9.0        0         0      326.6 x 301.3       40880c4, SIGNOFF PASS, repeats R11
   ====  ==========  =========  =======  =====  ==========  ========  =====  ==================  =======================================

Runs S5, T9 and T10 give the flow's own report on their SPEF, S6 the ECO
session's reading of its SPEF before repair, and the ECO rows the ECO stage's
check on the extracted result, and R2 and R3 the whole ``signoff`` runs on
the clean builds. Run S7 was judged on the trunk routed alone
after global routing, and S8 at the clock tree stage.

Runs S9 to S17 redesign the slice trunk on the placement of R3 from its
first legalization on (runs/trunk_redesign.rst), and S18 and S19 test the
last two changes on the global route of the stopped release build R4a. The
R4c row gives its top's ECO check (setup at SS, hold at FF), which failed on
slew and stopped the build (runs/release_1_1.rst). Their timing is the tree
stage's report after repair on placement estimates, and their routed rows
were judged on the trunk share alone.

Runs S20 to S26 route the slice trunk alone on the global route database
of R4 (runs/trunk_first.rst), and their share is the rule report's on that
trunk. S26 also routed the rest around the held trunk, to 0 violations, and
the rule report then read the same share, with trunk spacing, padding and
reserved tracks clean. The R5 top row gives its ECO check (setup at SS, hold
at FF), which failed on slew and stopped the build (runs/release_1_2.rst). S21 ended with two router violations at the clock
pin.

Runs P1 to P5 rebuild the top with the wire-length repeaters
(runs/slice_input_edge.rst). P1 starts from R6's global placement, P4 and P5
from synthesis with R6's slice, and the ECO rows give the ECO check on the
extracted result and the rule report's trunk share. P4 was judged on its
detailed route, without the trunk stage. T12 and T13 route the top's trunk
alone on P4's global route, and they and P4 give the share on the 44 trunk
nets of both clocks. R7a stopped in the slice's synthesis, which read a copy
of the slice constraints without the budget file beside it.

Runs P6 to P12 rebuild the top from synthesis on R7's slice
(runs/top_input_edge.rst), and their ECO rows give the ECO check at the
top's interface edges, setup at SS and hold at FF, where the R rows give the
sign-off at the BUFx2 edge. P7 stopped in the trunk stage, P10 ran at 6
threads, and P8 and P9 were also read by the flat check. P11 and P12 are the
top of R8's commit before and after its last change, and R8 repeated P12.

Runs R9a to R9 build the 24-entry window (runs/window_depth.rst and
runs/release_1_5.rst). R9a was stopped by hand to add bench runs to its
commit. R9b's slice failed its ECO check (setup and slew at SS) and its
trunk share. P13 and P14 repeat the slice ECO on R9b's routed base, and
P15 and P16 route R9b's slice trunk alone on its global route, with the
share of the trunk-first stage. P17 is the top on R9b's slice views, timed
after global routing, with the share of the top's trunk-first stage. Its
first global routing crashed in the resizer, and the row gives the second,
with the static test inputs held at 0. The ECO rows give the ECO check,
setup at SS and hold at FF, the R9 rows each level's ``signoff`` run.

Runs P18 to P25 lead to release 1.6 (runs/release_1_6.rst). P18 and P19
route R9's top trunk alone on R9's global route, with the trunk-first
share. P20 builds the slice from R9's resized placement with the rib
drivers two rows off the spine row, its row giving the ECO's report on the
routed base, and P20E and P25 are ECO stages on it, with the ECO check's
setup at SS and hold at FF. P21 to P24 build the top from R9's synthesis
on R9's slice views, P22 being global routing alone on P21's tree. The top
rows give the ECO check at the interface edges, and the shares are those
of the trunk-first stage. The R10 rows give each level's ``signoff``
run, and the DRC column the top's routing rules there. P26 repeats the
ECO on P20's routed base with commit 22c300c's split limit, with the ECO
check's figures, and P27 is the final route pass of that commit on R10's
top ECO layout, judged by sign-off's ``routing`` alone. P28 and P29 run
the whole ECO stage of that commit on P20's slice and on R10's top.

The R11 rows give each level's ``signoff`` run of release 1.7
(runs/release_1_7.rst), with the DRC column the routing rules there.
The R12 rows give those of release 1.8 (runs/release_1_8.rst), which
changed the bench alone and repeat R11's layouts.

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
- Outline at freeze and the clock trunk share (runs S5 to T10)
- ECO stage and flat timing (runs T8, S6 and T10)
- One build from a clean checkout (runs R1 and R2)
- Release 1.0 build (run R3)
- Slice trunk redesign, spine and ribs (runs S9 to S19)
- Release 1.1 build (run R4)
- Flat timing margins of release 1.1 (run R4)
- Slice IR drop after the trunk redesign (runs R3 and R4)
- Slice trunk routed first and held (runs S20 to S26)
- Release 1.2 build (runs R5 and R6)
- Block clock skew of release 1.2 (runs R4 and R6)
- Slice input edges (runs R5, R6, P1 to P5, T12 and T13)
- Release 1.3 build (runs R7a and R7)
- Flat timing in scan shift (run R7)
- Top input edges (runs P6 to P12 and R8)
- Top root balance (run R8)
- Release 1.4 build (run R8)
- Window depth and lane waits (runs R9a, R9b and P13 to P16)
- Release 1.5 build (runs P17 and R9)
- Release 1.6 build (runs P18 to P29 and R10)
- Release 1.7 build (run R11)
- Release 1.8 build (run R12)
