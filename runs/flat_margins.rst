=========================================
Flat timing margins of release 1.1 (R4)
=========================================

1. Worst flat paths
===================

Run R4 (commit ef4cd13) gave setup +7.0 ps at SS and hold +2.8 ps at FF in
the flat run, against +28.9 and +10.2 ps for the slice alone and +49.3 and
+7.9 ps for the top timed on the slice Liberty views. The flat analysis of
scripts/check_flat_timing.tcl was repeated on copies of R4's final netlists
and merged SPEF, one corner a session, in both modes (the check itself reads
the functional constraints only). In scan shift every clock-gate SE pin was
marked don't-care before the constraints were read, as the ECO check does.
The functional run gave the same +7.0 and +2.8 ps as the check.

The ten worst endpoints of each check are listed below. A boundary path
starts in one level and ends in another.

.. table:: Worst flat endpoints, run R4

   =====  =========  ==============  ========  ===========================================================================  ============================================
   Mode   Check      Slack ps        Boundary  Endpoint                                                                     Startpoint
   =====  =========  ==============  ========  ===========================================================================  ============================================
   func   setup, SS  +7.00           yes       ``u_slice1/u_ingress1/write_pointer[1]$_SDFFE_PN0P_/SI``                     ``scan_in[8]``
   func   setup, SS  +28.85          no        ``u_sliceN/u_window/g_entry[4].g_slot[0].u_slot_gate/u_icg/ENA`` (4 slices)  ``u_sliceN/u_ingress0/head_held$_SDFF_PN0_``
   func   setup, SS  +35.44          no        ``u_sliceN/u_window/g_entry[1].g_slot[0].u_slot_gate/u_icg/ENA`` (4 slices)  ``u_sliceN/u_ingress0/head_held$_SDFF_PN0_``
   func   setup, SS  +39.50          no        ``u_slice0/u_window/g_entry[2].g_slot[0].u_slot_gate/u_icg/ENA``             ``u_slice0/u_ingress0/head_held$_SDFF_PN0_``
   func   hold, FF   +2.83           no        ``u_rob1/rsp_valid$_SDFF_PN0_/D``                                            ``rsp1_ready``
   func   hold, FF   +3.30           no        ``u_rob1/spill_valid_q[0]$_SDFFE_PN0P_/D``                                   ``rsp1_ready``
   func   hold, FF   +3.68           no        ``u_ingress0/in_vertex_q[12]$_DFF_P_/D``                                     ``req0_vertex[12]``
   func   hold, FF   +3.92           no        ``u_rob1/spill_head_q[0]$_DFFE_PP_/D``                                       ``rsp1_ready``
   func   hold, FF   +3.94           no        ``u_ingress0/in_vertex_q[11]$_DFF_P_/D``                                     ``req0_vertex[11]``
   func   hold, FF   +4.17           no        ``u_ingress0/in_vertex_q[6]$_DFF_P_/D``                                      ``req0_vertex[6]``
   func   hold, FF   +4.27           no        ``u_rob1/spill_head_q[7]$_DFFE_PP_/D``                                       ``rsp1_ready``
   func   hold, FF   +4.37           no        ``u_ingress0/in_vertex_q[20]$_DFF_P_/D``                                     ``req0_vertex[20]``
   func   hold, FF   +4.48           no        ``u_ingress0/in_vertex_q[22]$_DFF_P_/D``                                     ``req0_vertex[22]``
   func   hold, FF   +4.58           no        ``u_ingress0/in_vertex_q[9]$_DFF_P_/D``                                      ``req0_vertex[9]``
   shift  setup, SS  +7274.54        no        ``u_cfg/u_control_gate/u_icg/ENA``                                           ``axil_awaddr[8]``
   shift  setup, SS  +7299.30        no        ``u_cfg/clear_state_q[0]$_SDFF_PN0_/D``                                      ``axil_awaddr[8]``
   shift  setup, SS  +7306.60        yes       ``u_slice1/u_ingress1/write_pointer[1]$_SDFFE_PN0P_/SI``                     ``scan_in[8]``
   shift  setup, SS  +7314.62        no        ``u_cfg/clear_state_q[1]$_SDFF_PN0_/D``                                      ``axil_awaddr[8]``
   shift  setup, SS  +7322.13        no        ``u_cfg/clear_request$_SDFF_PN0_/D``                                         ``axil_awaddr[8]``
   shift  setup, SS  +7322.37        no        ``u_cfg/u_window_gate/u_icg/ENA``                                            ``axil_awaddr[8]``
   shift  setup, SS  +7343.94        no        ``u_cfg/u_event_gate/u_icg/ENA``                                             ``rsp0_ready``
   shift  setup, SS  +7362.09        yes       ``u_slice1/u_ingress0/g_store[1].entry_q[10]$_DFF_P_/SI``                    ``scan_in[6]``
   shift  setup, SS  +7371.96        yes       ``u_slice3/u_window/g_entry[5].g_slot[4].rob_slot_q[4]$_DFF_P_/SI``          ``scan_in[23]``
   shift  setup, SS  +7400.07        yes       ``u_slice1/u_ingress1/g_store[0].entry_q[3]$_DFF_P_/SI``                     ``scan_in[9]``
   shift  hold, FF   +2.32 to +4.06  no        the ten functional hold endpoints, each 0.5 ps lower                         the same
   =====  =========  ==============  ========  ===========================================================================  ============================================

Only the worst functional setup path crosses a boundary. The next boundary
paths at SS are the other scan inputs into the slices (+62.5 ps at
``scan_in[6]``, +72.4 ps at ``scan_in[23]``), and the first slice output path
is +217.5 ps. The worst boundary hold path at FF is +47.5 ps, from
``u_slice2/u_ingress0/sreq_credit`` to ``u_dispatch/g_lane[0].credit_q[6]``.
The hold list is made of input ports of the top, which read 5.8 ps below the
top's own figure (+8.6 ps on ``rsp1_ready``) because the port budgets are
taken against the register nearest the mean clock arrival. Flat, that mean
covers all 13,958 flip-flops and picks a slice flip-flop (215.5 ps at FF),
and the top alone picks one of its own (221.3 ps). The slices' own worst
hold, +10.16 ps flat, equals the slice's sign-off figure.

2. Boundary paths on the slice views
====================================

The same paths were timed at the top on the slice Liberty views as sign-off
loads them (one corner, the view of that corner, the committed SDC of the
mode, propagated clocks, the top's SPEF), which gave the top's +49.28 ps and
+7.90 ps again. The clock reaches the slice pins at the same time in both
runs (147.5 ps at SS, 95.1 ps at FF, within 0.15 ps), and the top's cells and
wires of each path have the same delays. The worst path reads:

.. code-block:: text

   flat run, SS
     23.02  154.45  186.33 1204.96 v input421/Y (BUFx2_ASAP7_75t_R)
      0.57   36.47  242.59 1447.55 v u_slice1/hold2488/Y (HB4xp67_ASAP7_75t_R)
     10.90   71.36   58.79 1506.34 v u_slice1/scan_in_buffer_2/Y (BUFx2_ASAP7_75t_R)
             79.46   13.20 1519.53 v u_slice1/u_ingress1/write_pointer[1]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
             12.78    0.25 1594.95 ^ u_slice1/u_ingress1/write_pointer[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                    -28.42 1526.53   library setup time
                              7.00   slack (MET)

   top on the slice views, SS
     23.04  154.51  186.33 1200.02 v input421/Y (BUFx2_ASAP7_75t_R)
            233.37   64.56 1264.58 v u_slice1/scan_in[2] (amo_slice)
             11.90    0.22 1378.94 ^ u_slice1/core_clk (amo_slice)
                     34.38 1373.32   library setup time
                            108.74   slack (MET)

The view reads 101.7 ps more slack. The setup arc of ``scan_in[2]`` is -34.4
ps, taken when the view was written with an ideal edge at the pin. At the 233
ps edge that the top's BUFx2 leaves at the pin, the slice's hold buffer takes
169.5 ps before derating instead of 94.7 ps, so 76.5 ps of the difference is
the edge. The arc also carries none of the 5% OCV of the path inside the
slice, since the top's derates act on delays and not on a check value (11.9
ps on the data, 8.3 ps on the 224.3 ps capture clock). The remaining 4.9 ps
is the budget reference, the register nearest the mean clock arrival, which
is ``u_rob1/out_payload_q[18]`` at 418.0 ps flat and ``u_rob0/head_q[3]`` at
413.0 ps at the top alone.

The twelve worst boundary paths of the views in each check, with the worst
flat path through any slice pin net in each direction, compare as follows.
The difference is the view's slack less the flat one, so a positive figure is
an optimistic view.

.. table:: Boundary paths, view against flat, run R4

   ===============================  =====  =========  ================  ===============  ==========================
   Paths                            Count  Check      Flat slack ps     View - flat ps   Main cause
   ===============================  =====  =========  ================  ===============  ==========================
   scan inputs into a slice         9      setup, SS  +7.0 to +129.7    +74.7 to +171.4  setup arc at an ideal edge
   slice outputs to the top         3      setup, SS  +217.5 to +253.1  -1.3 to +4.3     --
   slice outputs to the top         8      hold, FF   +47.5 to +70.1    +2.0 to +6.9     late clock-to-output table
   dispatch registers into a slice  5      hold, FF   +61.9 to +73.9    +1.5 to +10.1    no OCV in the hold arc
   ===============================  =====  =========  ================  ===============  ==========================

The view's clock-to-output table comes from the late analysis and serves both
checks. At FF the early path of ``evt_words[2]`` is 225.8 ps and the table
gives 234.0 ps at that load. The shift mode gives the same hold figures as
the functional one on these paths. The SPEF is not a cause, because the kit
has one extraction rule set, the views of every corner were written from the
slice's final SPEF, and the flat run merges that same file. The logs of R4
show one corner's libraries in each view session and the views have no
driving cell.

3. Cause and fix
================

The view's setup and hold arcs are single values, not tables of the input
edge, and they were taken at an ideal edge. The view also gave its input pins
no transition limit, so neither the top's repair nor sign-off saw the edge at
a slice input. At SS, 22 slice inputs of R4's top exceed the kit's 320 ps
limit (up to 488.0 ps at ``u_slice3/scan_in[5]``), all of them ``scan_in``,
``ctl_window_len`` and ``ctl_clear`` nets.

flow/amo_top/slice_views.sdc now sets a 320 ps maximum input transition on
the data inputs, so the setup arcs are taken at the limit while the hold arcs
keep the ideal edge. flow/amo_top/slice_views.tcl writes ``max_transition :
320`` on every input pin of the written model. Only the 62 setup arcs change
(``scan_in[2]`` at SS from -34.4 to +67.9 ps). A ``set_timing_derate`` in the
writer's SDC left the model unchanged, so the OCV terms above stay. The views
were written again from R4's slice database and the top was timed on them,
with the figures below.

.. table:: Effect of the view fix on R4's top

   ====================================  ==========  ===========  ==========
   Figure                                Flat        View before  View after
   ====================================  ==========  ===========  ==========
   ``scan_in[8]``, SS setup              +7.00       +108.74      +6.47
   ``scan_in[6]``, SS setup              +62.49      +171.24      +68.97
   ``scan_in[9]``, SS setup              +100.47     +175.17      +72.89
   ``scan_in[10]``, SS setup             +129.69     +233.00      +130.70
   ``scan_in[23]``, SS setup (488 ps)    +72.36      +243.79      +141.51
   worst boundary hold, FF               +47.49      +54.34       +54.34
   top setup, SS                         +7.0        +49.28       +6.47
   top hold, FF                          +2.8        +7.90        +7.90
   slice pins over 320 ps, SS and FF     --          not checked  22 and 14
   ====================================  ==========  ===========  ==========

Where the edge is within the limit, the view now reads -27.6 to +6.5 ps from
flat at SS. The pins over the limit stay optimistic (+30.6 to +69.2 ps) and
now fail the top's slew check, so the next top build must buffer their nets.
In release build R5 the top's repair left three of them over the limit
(up to 396 ps at SS), so commit cad2ae4 writes the views without the pin
limit again and keeps the setup arcs at the 320 ps edge
(runs/release_1_2.rst).

4. From R3 to R4
================

The R3 figures (release 1.0, commit 7478b4c) come from that build's own flat
run and a repeat of the analysis above on its final netlists and merged SPEF.
In R3 the worst flat setup path, +19.46 ps, lay inside the slices at the same
slot gates, and ``scan_in[8]`` into ``u_slice1`` had +155.96 ps. In R4 the
slices' own path rose to +28.85 ps with the new trunk, while that scan path
fell by 149 ps. Its data reached the flip-flop 135.1 ps later after the input
delay, 98.1 ps of it on the top's side, where the BUFx2 input buffer now
drives the long net to the slice after the port buffer of commit ef4cd13, and
37.1 ps in the slice's hold and scan buffers at the slower edge. Its capture
clock came 85.7 ps earlier, while the budget reference moved only 68.5 ps
(486.5 to 418.0 ps). The views hid both changes, and the top's sign-off reads
the path at +108.7 ps on the views.

5. Not checked
==============

The top was not built again with the new views, so the buffered scan and
control nets and their flat figures are not measured, and the top's sign-off
was not run on the new views. The typical view was written but not timed.
Coupling between top and slice wires is in neither SPEF. The OCV missing from
the view's check arcs and its single clock-to-output table (together up to 20
ps at SS setup and 10 ps at FF hold on these paths) are not covered by the
views and are left to the flat run.
