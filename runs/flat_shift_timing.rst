==================================
Flat timing in scan shift (R7)
==================================

1. Reading
==========

The flat timing check links the final netlists of the top and the four
slices as one design, reads the merged SPEF and the top's constraints of one
mode, and runs one OpenROAD session for each corner and mode. In release 1.3
the shift session read only the slice input edges. A trial shift session
that went on to setup and hold, on the R7 databases of release 1.3 (commit
9acdb72), read -245.7 ps of hold at a clock gate of ``u_cfg``, with no clock
latency on the launch side. Repeated for this record on the same netlists
and merged SPEF, the path reads -244.8 ps at SS:

.. code-block:: text

   Startpoint: axil_awvalid (input port clocked by cfg_clk)
   Endpoint: u_cfg/u_aw_gate/u_icg
             (rising clock gating-check end-point clocked by cfg_clk)
      0.0    0.0   clock network delay (propagated)
      0.0    0.0 ^ input external delay
      0.1   47.0 ^ u_cfg/u_aw_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
      3.2  310.7 ^ u_cfg/u_aw_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
    -26.9  291.8   library hold time
          -244.8   slack (VIOLATED)

At FF the worst path is the same input into ``u_cfg/u_b_gate/u_icg`` at
-156.2 ps, against a capture latency of 214.1 ps.

2. Cause
========

In shift, ``test_mode`` is held at 1 by case analysis, and that constant
reaches the SE pin of every ICG. OpenSTA passes no clock edge through a gate
with a constant enable. Every flip-flop of the block sits behind a gate (the
ungated groups behind always-enabled gates at the same depth), so no
register clock pin had an arrival. The session reported 29,996 unconstrained
endpoints, and only the gating checks at the ICG enables were timed.

The port budgets count from the register nearest the mean clock arrival.
With no clocked register, ``at_mean_arrival`` returned the clock alone,
without a reference pin, and ``mean_clock_arrival`` gave 0.0 ps for both
clocks. The input delays then counted from the ideal edge while the capture
clock at the gate was propagated, so its whole latency showed as a hold
miss. The budget reference is applied after the flat link (the functional
session finds one), the shift input delays are the committed budgets, and
the path is not a real miss. The same path with the SE pins held and with
them marked don't-care compares as follows.

.. table:: The path to ``u_cfg/u_aw_gate/u_icg/ENA`` at SS, R7

   ===============================  ========================  ====================================
   Figure                           SE held at 1              SE don't-care
   ===============================  ========================  ====================================
   unconstrained endpoints          29,996                    864 (SE pins and tied enables)
   ``core_clk`` budget reference    none                      ``u_slice3/u_window/g_entry[4].``
                                                              ``g_slot[7].bit_q[0]$_DFF_P_/CLK``
   ``cfg_clk`` budget reference     none                      ``u_cfg/w_data_q[15]$_DFF_P_/CLK``
   mean arrival, core / cfg         0.0 / 0.0 ps              378.9 / 373.9 ps
   launch latency                   0.0 ps                    348.5 ps (early, at the reference)
   capture latency at CLK           310.7 ps                  310.7 ps
   hold slack                       -244.8 ps                 +103.7 ps
   ===============================  ========================  ====================================

At FF the references are ``u_slice3/u_window/g_entry[5].g_slot[6].rob_slot_q[1]``
and ``u_cfg/w_data_q[17]``, at a mean of 230.1 and 219.1 ps.

3. Check in shift
=================

The shift session now marks the SE pin of every ICG don't-care before the
constraints are read, as the ECO check does, and times setup and hold as the
functional session does. Both sessions set ``::input_edge_timing`` before
the constraints are read. R7's top constraints do not use it yet. A new item
in both modes requires a clock arrival at every register clock pin, because
a register without one drops out of setup, hold and the budget reference
with no other sign. The shift log also reports the worst hold paths from the
scan inputs into the slices and from the slices to the scan outputs. Skew
and insertion stay in the functional session, which now also gives the skew
over the top's own flip-flops (instances outside ``u_slice*``) against the
same 100 ps limit.

.. table:: Items added to the flat timing check

   ========================================  =======  =====================================
   Item                                      Mode     Limit
   ========================================  =======  =====================================
   ``flat_timing/CORNER/shift/parasitics``   shift    every loaded driver annotated in full
   ``flat_timing/CORNER/clocked``            func     every register clocked
   ``flat_timing/CORNER/shift/clocked``      shift    every register clocked
   ``flat_timing/CORNER/shift/setup``        shift    at least 0 ps
   ``flat_timing/CORNER/shift/hold``         shift    at least 0 ps
   ``flat_timing/CORNER/CLOCK/top_skew``     func     at most 100 ps
   ========================================  =======  =====================================

The shift hold, clocked and top skew items each failed on a case of their
own at SS, in the flat timing part of ``make check-cases``, with the lines
below. The shift parasitics item runs the code of the functional one, and
the four earlier flat timing cases failed as before.

.. code-block:: text

   early_scan_in.sdc: scan inputs with a -300 ps minimum input delay
   CHECK flat_timing/slow/shift/hold: FAIL -218.1 ps (at least 0 ps)
   held_scan_gate.sdc: SE of u_cfg/u_aw_gate/u_icg held at 1
   CHECK flat_timing/slow/shift/clocked: FAIL 10 of 14113 register clock pins without a clock
     arrival u_cfg/aw_index_q[0]$_DFF_P_/CLK ...
   late_top_gate.sdc: late derate of 20 on u_rob0/u_out_gate/u_icg
   CHECK flat_timing/slow/core_clk/top_skew: FAIL 809.6 ps over the top's 1466 flip-flops (at most 100.0 ps)

4. R7 figures
=============

The R7 databases of release 1.3 (commit 9acdb72) were checked with the flat
timing check of the working tree (``make check-flat-timing``). Every item
passed, and the functional figures equal those of the release run. The
table gives the slack in both modes at both corners, with the shift session
before the change for comparison.

.. table:: Flat slack, R7

   ===============  ======  =========  ========  =============================================================
   Session          Corner  Setup ps   Hold ps   Worst hold path
   ===============  ======  =========  ========  =============================================================
   func             SS      +20.1      +23.9     ``u_ingress0/in_base_q[7]`` to ``u_dispatch`` (SI)
   func             FF      +318.5     +6.4      ``req0_vertex[10]`` to ``u_ingress0/in_vertex_q[10]`` (D)
   shift            SS      +7277.1    +23.9     ``u_ingress0/in_base_q[7]`` to ``u_dispatch`` (SI)
   shift            FF      +7618.5    +6.4      ``req0_vertex[10]`` to ``u_ingress0/in_vertex_q[10]`` (D)
   shift, SE held   SS      +7676.9    -244.8    ``axil_awvalid`` to ``u_cfg/u_aw_gate/u_icg`` (ENA)
   shift, SE held   FF      +7856.2    -156.2    ``axil_awvalid`` to ``u_cfg/u_b_gate/u_icg`` (ENA)
   ===============  ======  =========  ========  =============================================================

The worst shift setup path runs from ``axil_awaddr[9]`` into the
``u_cfg/u_control_gate`` enable at SS, well inside the 10 ns scan period.
Hold does not depend on the period, and both modes give the inputs a
minimum delay of 0 ps at the budget reference, so the worst hold paths are
the same in both modes. The scan chains cross a slice
edge only between the top's scan ports and slice flip-flops. The worst shift
hold of each class of path across a slice edge is given below.

.. table:: Worst shift hold across a slice edge, R7

   ==========================================  =========  =========  =============================================
   Paths                                       SS ps      FF ps      Worst at FF
   ==========================================  =========  =========  =============================================
   ``scan_in`` into slice flip-flops (24)      +169.2     +94.9      ``scan_in[16]`` to ``u_slice2/u_resp`` (SI)
   slice flip-flops to ``scan_out`` (24)       +267.4     +140.5     ``u_slice2/u_window`` to ``scan_out[17]``
   top registers into slices                   +137.4     +59.6      ``u_dispatch`` to ``u_slice2/u_ingress0`` (D)
   slice registers into the top                above 150  +42.0      ``u_slice2`` credit to ``u_dispatch`` (D)
   within a slice, for comparison              +24.5      +9.8       ``u_slice3/g_bank[2].u_rmw/wr_addr[7]`` (SI)
   ==========================================  =========  =========  =============================================

The skew of each clock over every flip-flop and over the top's own is given
below. Every ``cfg_clk`` flip-flop is in the top, and at FF the earliest and
the latest ``core_clk`` flip-flop are both in the top.

.. table:: Skew, R7 functional mode

   ==========  ======  ===================  =====================
   Clock       Corner  Block skew ps        Top skew ps
   ==========  ======  ===================  =====================
   core_clk    SS      47.6 (13,958 flops)  44.1 (1,466 flops)
   core_clk    FF      40.6                 40.6
   cfg_clk     SS      22.6 (137 flops)     22.6
   cfg_clk     FF      13.8                 13.8
   ==========  ======  ===================  =====================

5. Not checked
==============

With SE don't-care, the shift session also times the ENA gating checks and
the D-pin checks of the scan flip-flops, which do not act while
``test_mode`` and ``scan_en`` are 1. Both pass, so the pessimism hides
nothing here. The figures of the last three rows of the boundary table come
from a path search in a session of the same setup, not from the check's
reports. Coupling between top and slice wires is in neither SPEF. The check
was not run within ``make signoff``, and of ``make check-cases`` only the
flat timing cases were run.
