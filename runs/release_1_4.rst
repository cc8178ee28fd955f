=========================
Release 1.4 build (R8)
=========================

1. Run
======

Run R8 is one ``make signoff`` of commit e6fbcf4 from a fresh clone with an
empty build folder, at the pinned thread counts of the makefiles (8 threads
for each level's flow, 7 for the sign-off runs beside it), with
``--record`` at both levels. The clone stood beside the locked limits, so
the ``lock`` check compared them. The run took 104 min 12 s on 15 cores,
part of it beside trial sessions of the top, and ended with
``MAKE SIGNOFF PASS``.

.. code-block:: text

   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK flat_timing/slow/setup: PASS 34.5 ps (at least 0 ps)
   CHECK flat_timing/fast/hold: PASS 6.7 ps (at least 0 ps)
   CHECK flat_timing/slow/shift/setup: PASS 7319.6 ps (at least 0 ps)
   CHECK flat_timing/fast/shift/hold: PASS 6.7 ps (at least 0 ps)
   CHECK flat_timing/slow/core_clk/skew: PASS 67.2 ps over 13958 flip-flops (at most 100.0 ps)
   CHECK flat_timing/slow/core_clk/top_skew: PASS 52.5 ps over the top's 1466 flip-flops (at most 100.0 ps)
   CHECK rules/amo_slice/trunk_layers: PASS 95.6% of 717.1 um on 21 nets (at least 95.0% on M5 and M6)
   CHECK rules/amo_top/trunk_layers: PASS 95.4% of 1370.7 um on 41 nets (M1 0.0, M2 16.0, M3 19.4,
     M4 5.5, M5 22.5, M6 940.8, M7 366.5 um) (at least 95.0% on M6 and M7)
   CHECKS PASS
   MAKE SIGNOFF PASS

Two earlier starts of the release were stopped by hand once trials of the
top on the same commits showed the top's ECO check failing setup at SS: one
of commit aea14fb (-8.9 ps, trial P10) and one of b67743b (-13.0 ps, P11).
Commit e6fbcf4 adds setup repair to the top's ECO, and trial P12 of it
passed with the figures that R8 then repeated.

The slice did not move. Its 3_place.odb, 4_cts.odb and final 6_final.odb
(base and ECO) have R7's md5 sums, and its four views are byte for byte
R7's. ``make handoff`` wrote every view of both levels, and all 12
stand-alone SDC files read back with no warning. The amo_top models carry
``max_transition : 150`` on 106 pin and bus entries (requests and
responses) and ``max_transition : 300`` on 102 (AXI4-Lite, test inputs,
resets), and the clock pins carry none. The top's hand-off SDC files state
the edges as ``set_input_transition -max`` on every data input, with the
BUFx2 as driving cell at min.

2. Comparison with release 1.3
==============================

The table compares R8 with R7 on the figures that the changes moved.

.. table:: R8 against R7

   ========================================  ==========================  ==========================
   Figure                                    R7 (commit 9acdb72)         R8 (commit e6fbcf4)
   ========================================  ==========================  ==========================
   top setup at SS, sign-off (BUFx2 edge)    +27.1 ps                    +55.4 ps
   top setup at SS, at the interface edges   +2.2 ps (trial on R7)       +11.7 ps (ECO check)
   top hold at FF, sign-off                  +8.0 ps                     +6.7 ps
   flat setup at SS / hold at FF             +20.1 / +6.4 ps             +34.5 / +6.7 ps
   flat setup / hold in shift, SS and FF     not timed                   +7319.6 / +6.7 ps
   block skew, SS / FF                       47.6 / 40.6 ps              67.2 / 46.4 ps
   top's own skew, SS / FF                   44.1 / 40.6 ps              52.5 / 37.4 ps
   core_clk root residual                    -10.7 ps (3 BUFx12)         +0.06 ps (2 stages)
   worst slice input edge, SS / FF           260.4 / 119.8 ps            253.1 / 117.8 ps
   top trunk on M6 and M7                    96.0% of 1,300.9 um         95.4% of 1,370.7 um
   top placed cells                          13,245                      13,424
   top clock slew at TT                      38.9 ps                     40.9 ps
   idle over full-load power                 11.1% (1.428/12.885 mW)     11.1% (1.442/12.958 mW)
   ========================================  ==========================  ==========================

The top's worst path at the interface edges is now ``scan_in[6]`` into
``u_slice1/scan_in[0]`` in functional mode. Its setup arc in the slice view
is taken at 300 ps, while the top delivers 38 ps there, so such a path reads
52.9 ps better flat (doc/integration.rst, section 2). The ECO swapped one repeater of that
path to LVT (-10.3 to +11.7 ps). Hold at FF fell by 1.3 ps. The block
skew rose by 19.6 ps at SS because its earliest flip-flop, in the top, came
21.4 ps earlier (362.2 against 383.6 ps). About 10.7 ps of that is the
root, which now reaches its target where R7's whole stages left the top's
flip-flops 10.7 ps late, and the rest is the wider spread of the top's own
tree (52.5 against 44.1 ps), whose gate branches took 65 balance buffers
(44 in R7). Both figures stay within their limits.

3. Checks not run in the build
==============================

``make check-cases`` and the ECO check cases of both levels ran after the
build on copies of R8's databases (section 4). The accuracy of the slice
models on boundary paths was measured on R8 for doc/integration.rst,
section 2.

4. Check cases
==============

``make check-cases`` was run as a whole from a clone of commit e6fbcf4 on
copies of R8's databases, and every one of its 24 cases failed its check as
it must, the three new flat cases among them. It ended ``CHECK CASES PASS``
after 29 min 28 s. The ECO check cases of both levels, run on the same
copies, failed as they must, five at each level, the new
``interface_edge_over`` among them:

.. code-block:: text

   CASE flat_timing/slow/core_clk/top_skew: failed as it must
   CASE flat_timing/slow/shift/hold: failed as it must
   CASE flat_timing/slow/shift/clocked: failed as it must
   CHECK CASES PASS
   CASE interface_edge_over: eco_slew failed as it must   (amo_slice)
   CHECK eco_slew: FAIL shift slow: 62 violations, worst slack -280.73 ps at hold2379/A (0)
   CASE interface_edge_over: eco_slew failed as it must   (amo_top)
   CHECK eco_slew: FAIL shift slow: 93 violations, worst slack -280.52 ps at input423/A (0)
