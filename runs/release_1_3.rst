=========================
Release 1.3 build (R7)
=========================

1. Run
======

Run R7 is one ``make signoff`` of commit 9acdb72 from a fresh clone with an
empty build folder, at the pinned thread counts of the makefiles (8 threads
for each level's flow, 7 for the sign-off runs beside it), with
``--record`` at both levels. The clone stood beside the locked limits, so
the ``lock`` check compared them. The run took 95 min 17 s on 15 cores and
ended with ``MAKE SIGNOFF PASS``.

.. code-block:: text

   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK flat_timing/slow/func/slice_input_edge: PASS 260.5 ps at u_slice2/sreq1_addr[6]
     (load u_slice2/hold2301/A), 0 of 252 inputs over (at most 300 ps)
   CHECK flat_timing/fast/func/slice_input_edge: PASS 120.0 ps at u_slice2/sreq1_addr[6]
     (load u_slice2/hold2301/A), 0 of 252 inputs over (at most 300 ps)
   CHECK rules/amo_slice/trunk_layers: PASS 95.6% of 717.1 um on 21 nets (at least 95.0% on M5 and M6)
   CHECK rules/amo_top/trunk_layers: PASS 96.0% of 1300.9 um on 40 nets (M1 0.0, M2 10.9, M3 17.6,
     M4 7.1, M5 16.0, M6 918.3, M7 331.0 um) (at least 95.0% on M6 and M7)
   CHECK flat_timing/slow/setup: PASS 20.1 ps (at least 0 ps)
   CHECK flat_timing/fast/hold: PASS 6.4 ps (at least 0 ps)
   CHECKS PASS
   MAKE SIGNOFF PASS

A first build, R7a, of commit 9c08f38 stopped in the slice's synthesis
after 1.5 minutes. The flow reads a copy of the slice constraints from its
results folder, and the budget file beside the committed constraints was
not found there:

.. code-block:: text

   Error: 1_2_yosys.sdc, 55 couldn't read file ".../results/asap7/amo_slice/base/input_edge.tcl"

Commit 9acdb72 reads the budget file only in the budget branch of the slice
constraints, which the ECO check and the hand-off writer take from the
committed file, and R7 was started from it.

``make handoff`` wrote every view of both levels. Each Liberty model carries
``max_transition : 300`` on every input pin (75 of 75 in each slice model,
210 of 210 in each top model), and all 12 stand-alone SDC files read back
with no warning.

2. Comparison with release 1.2
==============================

The table compares R7 with R6 on the figures that the changes moved.

.. table:: R7 against R6

   ====================================  ==========================  ==========================
   Figure                                R6 (commit cad2ae4)         R7 (commit 9acdb72)
   ====================================  ==========================  ==========================
   worst slice input edge, SS / FF       506.5 / 439.2 ps            260.4 / 119.8 ps
   slice inputs over 300 ps, SS          25 (flat)                   0
   top trunk share                       95.2% of 1,303.0 um         96.0% of 1,300.9 um
   top trunk pins, cost a pin            145 at 0.435 um             147 at 0.351 um
   top trunk spacing                     0 of 803 below double       0 of 862 below double
   slice trunk share                     95.6% of 717.1 um           95.6% of 717.1 um
   setup at SS                           slice +34.5, top +50.9 ps   slice +34.5, top +27.1 ps
   hold at FF                            slice +9.8, top +8.8 ps     slice +9.8, top +8.0 ps
   flat setup / hold                     +26.8 / +8.8 ps             +20.1 / +6.4 ps
   block skew, flat SS / FF              66.7 / 47.9 ps              47.6 / 40.6 ps
   block insertion, flat SS              438.4 ps, cfg_clk 416.8 ps  431.2 ps, cfg_clk 414.9 ps
   top core_clk root balance buffers     2                           3
   clock-pin slew at TT                  slice 35.3, top 38.5 ps     slice 35.3, top 38.9 ps
   top clock latency, signoff SS         374.3 ps                    373.9 ps
   top cells placed                      13,159                      13,245
   block instances                       119,651                     119,737
   IR drop, slice / top                  0.38% / 1.26%               0.38% / 1.26%
   idle over full load                   11.1% (1.427 / 12.866 mW)   11.1% (1.428 / 12.885 mW)
   ====================================  ==========================  ==========================

The slice is the same as in R6: 3_place.odb, 4_cts.odb and the final
6_final.odb have the same md5 sums in both builds, because the flow and the
slice's sign-off read its constraints with the BUFx2 driving cell, as
before. The top gained 116 wire repeaters after its placement repair
(runs/slice_input_edge.rst), and its trunk is routed first and held. Its
core_clk root took three balance buffers again, as in R4, since the
difference to its target (60.4 ps) now lies above the half stage
(runs/block_skew.rst), which brought the block skew back under 50 ps and
the flat hold at FF down to +6.4 ps. The top's setup at SS fell by 23.8 ps
on a port path into the u_cfg event gate that now passes two of the new
buffers.

3. Slice models on boundary paths
=================================

The top of run R7 was timed on the slice Liberty views as sign-off loads
them (one corner a session, the view of that corner, the committed SDC of
the mode, propagated clocks, the top's SPEF). The same paths were timed
flat, on the final netlists of both levels linked by flow/lib/flat_link.tcl
with one SPEF merged by scripts/merge_spef.py, which is the same file as
that of the project's own flat timing check of R7. The top on the views gave
its sign-off figures again (setup +27.12 ps at SS, hold +8.04 ps at FF), and
the flat run those of the check (+20.09 and +6.42 ps). Each group holds the
eight worst boundary paths of the views, and the worst flat path through any
slice pin net was added in each direction. The clock reaches the slice pins
at the same time in both runs (140.2 to 140.5 ps at SS, 89.5 to 89.9 ps at
FF, within 0.13 ps).

The paths compare as follows in functional mode. The difference is the
view's slack less the flat one, so a positive figure is an optimistic view.

.. table:: Boundary paths, view against flat, run R7

   =====================================  =====  =========  ================  ===============  ====================================
   Paths                                  Count  Check      Flat slack ps     View - flat ps   Main cause
   =====================================  =====  =========  ================  ===============  ====================================
   scan inputs into a slice               8      setup, SS  +129.6 to +172.4  -63.6 to -56.1   setup arc at the 300 ps edge
   reset and control inputs into a slice  8      setup, SS  +463.7 to +608.9  -70.6 to -59.5   setup arc at the 300 ps edge
   slice outputs to the top               8      setup, SS  +225.9 to +279.1  -3.2 to +4.4     --
   scan inputs into a slice               8      hold, FF   +94.9 to +122.6   -6.4 to +1.2     hold arc at an ideal edge, no OCV
   dispatch registers into a slice        8      hold, FF   +59.6 to +79.3    -1.6 to +9.8     no OCV in the hold arc
   slice outputs to the top               9      hold, FF   +42.0 to +80.6    +4.2 to +6.9     late clock-to-output table
   =====================================  =====  =========  ================  ===============  ====================================

The reset and control inputs are ``core_rst_n`` of all four slices,
``ctl_window_len[1]`` and ``ctl_clear``. The ninth output path at hold is the
worst flat boundary path, +42.0 ps from ``u_slice2/u_ingress0/sreq_credit``
through ``sreq0_credit`` to ``u_dispatch/g_lane[0].credit_q[6]``, which the
views read at +48.9 ps. It is missing from the views' own list because that
endpoint's worst path stays in the top. At SS the worst flat boundary path is
the first scan input of the table, ``scan_in[20]`` into ``u_slice3``.

The input paths were also timed in the view writer's session of the slice
alone, at the view's edge (300 ps for setup, ideal for hold) and at the edge
that the flat run finds at the first slice cell. The arcs of that session
equal the views' to 0.3 ps. The difference of each input path then splits
as listed below, each term as its share of view less flat.

.. table:: Terms of the input path differences, run R7

   ================================  =========  ==============  ===============  ==============  ==============
   Paths                             Check      Edge at slice   Edge term ps     OCV in the      Budget
                                                ps                               slice ps        reference ps
   ================================  =========  ==============  ===============  ==============  ==============
   scan inputs into a slice          setup, SS  35.6 to 52.8    -86.7 to -81.0   +6.1 to +17.4   +7.0
   reset and control inputs          setup, SS  32.4 to 50.7    -87.7 to -81.6   +17.0 to +22.0  --
   scan inputs into a slice          hold, FF   56.9 to 88.0    -25.8 to -17.8   +12.7 to +14.1  +5.3
   dispatch registers into a slice   hold, FF   13.9 to 48.8    -15.1 to -3.5    +12.3 to +12.8  --
   ================================  =========  ==============  ===============  ==============  ==============

The top's repeaters now deliver the scan inputs at 36 to 53 ps, while the
views take every setup arc at 300 ps. Most of the edge term is the slice's
input hold buffer, which on ``scan_in[2]`` takes 188.2 ps at the 300 ps edge
and 105.0 ps at the 37.5 ps edge of the worst path, before derating. The
setup arc of that pin is +60.5 ps at 300 ps, +48.7 ps at 260 ps (the worst
edge at any slice input of R7 is 260.5 ps), -25.6 ps at 37.5 ps and -35.8 ps
at an ideal edge. The worst input setup path on the views reads:

.. code-block:: text

   flat run, SS
           37.53    6.78 1211.96 v u_slice3/hold2488/A (HB4xp67_ASAP7_75t_R)
     0.58  31.59  110.25 1322.21 v u_slice3/hold2488/Y (HB4xp67_ASAP7_75t_R)
     9.74  64.02   55.98 1378.24 v u_slice3/scan_in_buffer_2/Y (BUFx2_ASAP7_75t_R)
           70.88   11.50 1389.74 v u_slice3/u_ingress1/write_pointer[1]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
           12.78    0.25 1585.98 ^ u_slice3/u_ingress1/write_pointer[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                  -26.69 1519.29   library setup time
                          129.55   slack (MET)

   top on the slice views, SS
           37.49    6.73 1204.89 v u_slice3/scan_in[2] (amo_slice)
           11.69    0.19 1372.60 ^ u_slice3/core_clk (amo_slice)
                  -60.51 1272.09   library setup time
                           67.21   slack (MET)

The budget reference is the register nearest the mean clock arrival, which
is ``u_rob1/head_q[3]`` at 403.9 ps at the top alone and a window register
of ``u_slice3`` at 410.9 ps flat, at SS. At the outputs the view's
clock-to-output arc is derated by the top like any cell delay and comes
within 4.4 ps of the flat path at SS. The two scan outputs in the list read
2.9 and 3.2 ps pessimistic because the same budget reference sets their
output delay. At FF the one clock-to-output table, from the late analysis,
serves hold too.

The shift mode gives the same differences within 2.8 ps on these paths
(scan inputs at FF hold -9.2 to -1.6 ps). The typical views were not timed,
and coupling between top and slice wires is in neither SPEF.

4. Cases
========

``make check-cases`` and the ECO check cases of both levels
(``make slice-eco-check-cases top-eco-check-cases``) were run on copies of
R7's databases, from a clone of commit 9acdb72. ``make check-cases`` ended
``CHECK CASES PASS`` (16 min 53 s, 8 threads) with 21 cases, each failing as
it must: the four-state case, SLVT, clock gating, slice utilization, aspect,
channel, reserved band, padding, trunk_low, trunk_neighbour, trunk_no_rule,
the placed-only rule and clock tree cases, the power configuration, the scan
toy chain, the four flat timing cases and the two hand-off SDC cases. The new
flat case loads ``sreq_valid[0]`` with 200 fF and fails at its own pin:

.. code-block:: text

   CHECK flat_timing/slow/func/slice_input_edge: FAIL 1163.4 ps at u_slice0/sreq0_valid
     (load u_slice0/hold2433/A), 1 of 252 inputs over (at most 300 ps)

trunk_neighbour now places its wire beside the rib that runs over the most
gates (``clock_rib_10``, 18 gates) and fails trunk_spacing there, 5 of 576
shapes below double spacing, worst 0.024 um against ``ctl_clear``. The ECO
cases (2 min 30 s) failed as they must at both levels, four each, and the
new case slice_edge_over fails eco_slew with 62 violations in the slice
(``hold2379/A``, 600 ps against 320) and 24 at the top (``u_slice0/scan_in[0]``,
600 ps against the view's 300).

5. Not run or not met
=====================

- The slice's sign-off times its data inputs at the BUFx2 edge. It requires
  a driving cell at both min and max, and OpenSTA ignores an input
  transition on a port that has one, so the 300 ps budget is timed by the
  slice's ECO check in both modes at SS and FF, which stands in for it.
- The top's own inputs were timed at the BUFx2 edge only. Its models carry
  a 300 ps limit, with setup arcs taken at that edge.
- The flat check times setup and hold in functional mode only. In scan
  shift it reads the slice input edges alone. A trial session that timed
  shift hold flat read -245.7 ps at ``u_cfg/u_aw_gate/u_icg/ENA`` from
  ``axil_awvalid``, with no clock latency on the launch side, which was not
  explained, so no shift item was added.
- The hand-off views were not used in a chip-level run, and there is no
  capture mode or ATPG. The SRAM models are typical-only, so every timing
  figure is an estimate.
