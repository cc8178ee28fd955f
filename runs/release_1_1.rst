=========================
Release 1.1 build (R4)
=========================

1. Run
======

Run R4 is one ``make signoff`` of commit ef4cd13 from a fresh clone with
an empty build folder, at the pinned thread counts of the makefiles (8
threads for each level's flow, 7 for the sign-off runs beside it), with
``--record`` at both levels, since the new trunk and the fourth top chain
move the recorded figures. The clone stood beside the locked limits, so the
``lock`` check compared them. The clone was started at b4296ec and brought
to ef4cd13 while the slice was being built, before the top's stages began;
the two commits differ only in flow/amo_top/route.tcl, which only the top's
global routing reads. The run took 97 min 38 s on 15 cores and ended with
``MAKE SIGNOFF FAIL: top-signoff/checks``, in which only the own rule check
failed, on the slice's trunk share that stands in signoff/pending.

.. code-block:: text

   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK rules/amo_slice/trunk_layers: FAIL 94.4% of 724.2 um on 21 nets
     (M1 0.0, M2 5.8, M3 10.5, M4 24.0, M5 569.7, M6 114.2 um) (at least 95.0% on M5 and M6)
   CHECK rules/amo_top/trunk_layers: PASS 95.4% of 1308.2 um on 40 nets
     (M1 0.0, M2 9.0, M3 14.8, M4 19.3, M5 17.6, M6 906.3, M7 341.2 um) (at least 95.0% on M6 and M7)
   CHECK power_ratio: PASS 11.1% (1.433 of 12.879 mW standard-cell power, 4 slices and the top)
   CHECKS FAIL: check-rules
   MAKE SIGNOFF FAIL: top-signoff/checks

Two release builds were stopped before R4. R4a (commit 2dc1229) stopped in
the slice's detailed routing at the clock pin, and R4b (commit 9a9be52) was
stopped by hand once a test on R4a's global route showed the M3 joins over
the gates (runs/trunk_redesign.rst, section 3). A third build, R4c, of
commit 7502cff ran through the slice's sign-off, which failed its electrical check
on ``port_buffers``:

.. code-block:: text

   port_buffers: fail  1 ports meet logic with no buffer or pad between: core_clk

The trunk built at placement had no buffer between the clock port and the
root gates, where the tree builder's tree had one. Commit b4296ec adds one
BUFx12 beside the pin, and R4 was started from it. R4c's top
level went on to its ECO stage, whose own check failed on slew at SS:

.. code-block:: text

   CHECK eco_slew: FAIL func slow: 1 violations, worst slack -0.02 ps at input421/A (0)

``input421`` is the input buffer of ``scan_in[8]``, which the placer had
taken 124 um from its pin to the slice that it feeds. Commit ef4cd13 buffers
every input net of the top that spans more than 80 um beside its port, and
R4 was brought to it before its top stages began. R4c's figures are not
used here.

2. Comparison with release 1.0
==============================

The table compares R4 with R3 on the figures that the changes moved.

.. table:: R4 against R3

   ===============================  ==========================  ==========================
   Figure                           R3 (commit 7478b4c)         R4 (commit ef4cd13)
   ===============================  ==========================  ==========================
   slice trunk share                91.5% of 1,118.0 um         94.4% of 724.2 um
   top trunk share                  93.6% of 1,388.1 um         95.4% of 1,308.2 um
   slice trunk pins                 about 280                   237
   slice skew, signoff SS           45.0 ps                     35.1 ps
   slice insertion, own check SS    391.3 ps                    296.7 ps
   block skew, flat SS / FF         68.0 / 39.3 ps              44.9 / 51.6 ps
   block insertion, flat SS         514.9 ps                    438.6 ps
   clock-pin slew at TT             slice 25.6, top 36.5 ps     slice 33.1, top 40.9 ps
   setup at SS                      slice +19.5, top +33.8 ps   slice +28.9, top +49.3 ps
   hold at FF                       slice +10.3, top +8.3 ps    slice +10.2, top +7.9 ps
   flat setup / hold                +19.5 / +8.3 ps             +7.0 / +2.8 ps
   slice IR drop                    0.25%                       0.38%
   slice cells placed               26,504                      26,620
   slice utilization                51.4%                       51.6%
   idle over full load              11.4%                       11.1%
   clock-gated flip-flops           97.4%                       97.4%
   longest scan chain               733                         521
   slice clock gates                161                         198 (37 clones)
   ===============================  ==========================  ==========================

The slice's trunk is shorter (724 against 1,118 um), since it has no delay
buffer chains, and its pins are fewer, but each pin still costs 0.170 um off
the layers. The flat hold at FF, +2.8 ps, is the thinnest figure; its path
and the rise of the slice's IR drop from 0.25% to 0.38% were not analysed.

3. The top's setup in the ECO stage of R3
==========================================

The README of release 1.0 gave the top's setup at SS as +40.7 ps before the
ECO stage and +33.8 ps after it. The stage timing script and a path report
(functional mode, slow corner, SPEF) were run on three top databases:

.. table:: Top setup at SS before and after the ECO stage

   ===========================  ============
   Database                     Setup slack
   ===========================  ============
   R3 routed, the ECO's input   +35.0 ps
   R3 after the ECO stage       +33.8 ps
   T10 routed                   +40.7 ps
   ===========================  ============

The +40.7 ps is run T10's routed database, so 5.7 of the 6.9 ps come from
comparing different builds. The worst path is the same in all three, from
input ``rsp0_ready`` through ``input395`` and ``u_cfg`` to
``u_cfg/u_event_gate/u_icg/ENA``, and the ECO stage adds, resizes and moves
no cell on it (its 24 new instances are 20 hold buffers and 4 leaf
buffers). The ECO costs 1.2 ps through neighbouring wires alone: it split
the dispatch leaf ``clknet_1_0_0_u_dispatch/g_lane[1].lane_clk`` and rerouted
it beside the trunk net ``clknet_1_1_0_core_clk``, whose ground capacitance
fell from 4.535 to 3.518 fF with a new coupling of 0.531 fF, so the capture
clock reached the gate 0.9 ps earlier, and a net rerouted round a new hold
buffer added 0.080 fF of coupling to ``u_cfg/_2084_``, 0.4 ps on the data.

.. code-block:: text

   R3 routed  u_cfg/u_event_gate/u_icg/ENA  1450.3 1415.3  35.0 (MET)
   R3 ECO     u_cfg/u_event_gate/u_icg/ENA  1449.4 1415.7  33.8 (MET)
   R3 routed  u_cfg/u_event_gate/u_icg/CLK  1551.6
   R3 ECO     u_cfg/u_event_gate/u_icg/CLK  1550.7

4. Not run or not met
=====================

- The slice's trunk share, 94.4% (signoff/pending).
- ``make check-cases`` was not run on R4's databases as a whole. The slice's
  floorplan, CI and placement cases were run on them
  (``make slice-check-cases``: 16 cases, each failing as it must,
  clock_pin_m5 among them); the rule, ECO and hand-off cases were run on
  copies of R3's databases when they were written (trunk_neighbour fails
  with 1 of 1,171 trunk shapes at 0.024 um on M5; shift_hold_tight and
  shift_clocks_held fail their ECO items).
- The hand-off views were not used in a chip-level run, and there is no
  capture mode or ATPG.
- The SRAM models are typical-only, so every timing figure is an estimate.
