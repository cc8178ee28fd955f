==========================================
Block clock skew of release 1.2 (R6)
==========================================

1. Clock ends of the block
==========================

The flat check gave a block skew at SS of 44.9 ps in run R4 (commit
ef4cd13) and 66.7 ps in run R6 (commit cad2ae4), against the 100 ps limit.
The flat analysis of scripts/check_flat_timing.tcl was repeated at SS on each
build's final netlists and merged SPEF, with the functional constraints and
propagated clocks. The session listed the clock arrival of every flip-flop
from its clock port and traced the clock path of the earliest and the latest
ones. It gave the check's figures again in both runs (394.78 and 371.66 ps
earliest on core_clk, 438.61 and 438.38 ps latest).

The ends of each clock are listed below, in ps from the clock port.

.. table:: Earliest and latest flip-flops at SS, flat

   ==============  =====  ===========================================  ==========  ===========================================  ==========
   End             Level  R4 flip-flop                                 R4 ps       R6 flip-flop                                 R6 ps
   ==============  =====  ===========================================  ==========  ===========================================  ==========
   core_clk first  top    ``u_ingress1/alloc_valid$_SDFF_PN0_``        394.78      ``u_ingress1/alloc_valid$_SDFF_PN0_``        371.66
   core_clk last   slice  ``u_slice2/u_window/lane1_turn$_SDFF_PN0_``  438.61      ``u_slice0/u_window/lane1_turn$_SDFF_PN0_``  438.38
   cfg_clk first   top    ``u_cfg/clear_state_q[0]$_SDFF_PN0_``        393.74      ``u_cfg/clear_state_q[0]$_SDFF_PN0_``        393.83
   cfg_clk last    top    ``u_cfg/window_len[0]$_SDFF_PN1_``           417.07      ``u_cfg/window_len[0]$_SDFF_PN1_``           416.76
   ==============  =====  ===========================================  ==========  ===========================================  ==========

In R4 the block's earliest flip-flop was the cfg_clk register
``u_cfg/clear_state_q[0]``, so the block skew was 438.61 - 393.74 = 44.87 ps. In
R6 the earliest is the core_clk register ``u_ingress1/alloc_valid`` of the
top, 23.1 ps earlier than in R4, and the skew is 438.38 - 371.66 = 66.72 ps.
The latest end is the same register of each slice in both runs (the four
``lane1_turn`` registers lie within 0.5 ps), and it moved by -0.2 ps.

2. Clock paths
==============

The earliest flip-flop is the same register in both runs, behind the same
cells. Its path differs in one buffer at the root of the top's register
tree.

.. code-block:: text

   pin                                            cell                  R4 ps    R6 ps   R6-R4
   core_clk                                       port                   0.00     0.00
   core_clock_entry/Y                             BUFx12_ASAP7_75t_L    36.05    36.06   +0.01
   core_clk_balance_0/Y                           BUFx12_ASAP7_75t_L    92.97    92.86   -0.11
   core_clk_balance_1/Y                           BUFx12_ASAP7_75t_L   117.27   117.15   -0.12
   core_clk_balance_2/Y                           BUFx12_ASAP7_75t_L   140.67       --
   clkbuf_0_core_clk/Y                            BUFx12_ASAP7_75t_L   167.16   143.71  -23.45
   clkbuf_1_1_0_core_clk/Y                        BUFx12_ASAP7_75t_L   202.32   178.63  -23.69
   clkbuf_2_3_0_core_clk/Y                        BUFx12_ASAP7_75t_L   248.41   224.65  -23.76
   delaybuf_0_core_clk/Y                          BUFx12_ASAP7_75t_L   302.23   278.80  -23.43
   u_ingress1/u_control_gate/u_icg/GCLK           ICGx1_ASAP7_75t_R    340.42   317.28  -23.14
   clkbuf_0_u_ingress1/control_clk/Y              BUFx12_ASAP7_75t_L   370.42   347.34  -23.08
   clkbuf_1_0__f_u_ingress1/control_clk/Y         BUFx12_ASAP7_75t_L   394.72   371.60  -23.12
   u_ingress1/alloc_valid$_SDFF_PN0_/CLK          SDFHx1_ASAP7_75t_L   394.78   371.66  -23.12

The latest flip-flop sits behind the slice trunk of the top, the slice's
root gate, spine and rib, the window's turn gate and the four balance
buffers that follow it. Every stage is within 1 ps of R4.

.. code-block:: text

   pin                                            cell                  R4 ps    R6 ps   R6-R4
   core_clk                                       port                   0.00     0.00
   core_clock_entry/Y                             BUFx12_ASAP7_75t_L    36.05    36.06   +0.01
   slice_clock_root/Y                             BUFx12_ASAP7_75t_L   106.99   106.83   -0.16
   slice_clock_driver_N/Y                         BUFx12_ASAP7_75t_L   147.51   147.33   -0.18
   u_sliceN/clock_port_buffer/Y                   BUFx12_ASAP7_75t_L   175.69   175.46   -0.23
   u_sliceN/u_root_gate/u_icg/GCLK                ICGx1_ASAP7_75t_R    210.08   210.99   +0.91
   u_sliceN/clock_spine_driver/Y                  BUFx12_ASAP7_75t_L   254.83   254.99   +0.16
   u_sliceN/clock_rib_buffer_4/Y                  BUFx12_ASAP7_75t_L   304.19   303.74   -0.45
   u_sliceN/u_window/u_turn_gate/u_icg/GCLK       ICGx1_ASAP7_75t_R    340.36   340.35   -0.01
   u_sliceN/leaf_delay_76_0/Y                     BUFx12_ASAP7_75t_L   368.40   368.18   -0.22
   u_sliceN/leaf_delay_76_1/Y                     BUFx12_ASAP7_75t_L   391.94   391.72   -0.22
   u_sliceN/leaf_delay_76_2/Y                     BUFx12_ASAP7_75t_L   415.44   415.22   -0.22
   u_sliceN/leaf_delay_76_3/Y                     BUFx12_ASAP7_75t_L   438.55   438.32   -0.23
   u_sliceN/u_window/lane1_turn$_SDFF_PN0_/CLK    SDFHx1_ASAP7_75t_L   438.61   438.38   -0.23

N is 2 in R4 and 0 in R6. The clock chain of every flip-flop was also
compared by cell name and type between the final netlists. The 3,123
chains of the slice are the same. The 1,603 chains of the top are the same
except that the 1,466 core_clk registers lack ``core_clk_balance_2`` in R6,
and that the four ECO leaf buffers of ``u_dispatch`` carry new numbers while
they drive the same registers. Every core_clk register of the top is 19.0 to
29.6 ps earlier (median 22.7 ps), and the slices' registers moved by -6.6 to
+7.2 ps with the new slice routing.

3. Cause
========

The top's tree is delayed at its root to a target taken from the slow slice
view in flow/amo_top/clock.tcl: the mean arrival at the four slice clock
pins plus the view's maximum clock tree path, less 25 ps. The number of
BUFx12 stages is the difference to the mean register arrival over 24 ps,
rounded. The clock tree logs of the two builds read:

.. code-block:: text

   R4  [INFO FLW-1086] clock: core_clk registers at 349.2 ps, target 409.3 ps, 3 balance buffers, now 420.3 ps
   R6  [INFO FLW-1086] clock: core_clk registers at 349.2 ps, target 409.2 ps, 2 balance buffers, now 396.7 ps

A difference of 60.0 ps is 2.50 stages, so R4 lay at or just above the half
stage and R6 just below it. The inputs agree to the printed digit in both
logs (gate branches 298.9 to 349.3 ps with 43 buffers after 48 gates, the
latest slice pin at 160.78 ps in the latency report) except the view's latency, which fell from 273.664 to
273.606 ps (cell_rise of ``max_clock_tree_path`` in the slow view). The view
is written from the final slice, whose trunk is now routed first and held
through detailed routing and the ECO (commits 24f292b and 4aba2d0), so its
wiring changed while its clock cells stayed the same. A change of 0.06 ps in the view thus removed one stage
of 23.5 ps from the top's tree. The cfg_clk root kept its 10 stages (9.85 by
the same rule).

The tree has no defect. No leaf was split, no buffer was added, removed or
retyped on either level apart from that stage, the ECO leaf buffers are the
same, and the slice's insertion from its pin to the latest register is
291.1 ps in both runs. The change is the designed response of the root
balance to a deliberate change in the slice, at a point where its rounding
was undecided. R4's third buffer came from the same half-stage boundary, on
its other side.

4. Decision
===========

No change was made, because the tree has no defect and 66.7 ps at SS and
47.9 ps at FF are under the 100 ps limit. Rounding the root stages up in
flow/amo_top/clock.tcl would give 3 core_clk stages on the figures of both
logs, with the difference in the middle of its stage, and R4's tree (44.9 ps
at SS, 51.6 ps at FF). It would also clock the top's input-port registers
later again, which took the flat hold at FF to +2.8 ps in R4 against +8.8 ps
in R6. The rule stays as it is, so the count can change by one stage
between builds whenever the difference lies near a half stage.

The release 1.3 build R7 shows it. With the top's new repeaters the
difference was 60.4 ps, so its core_clk root took three balance buffers
again (``core_clk registers at 348.8 ps, target 409.2 ps, 3 balance buffers,
now 419.9 ps``), and the flat run read a block skew of 47.6 ps at SS and
40.6 ps at FF, with the flat hold at FF at +6.4 ps.

The figures of both runs compare as follows.

.. table:: Clock figures, R4 against R6

   ==========================================  =================  =================
   Figure                                      R4                 R6
   ==========================================  =================  =================
   view max_clock_tree_path (rise), SS         273.664 ps         273.606 ps
   core_clk root stages (logged difference)    3 (60.1 ps)        2 (60.0 ps)
   top core_clk registers, flat SS             394.8 to 431.4 ps  371.7 to 409.2 ps
   slice registers, flat SS                    401.7 to 438.6 ps  403.5 to 438.4 ps
   cfg_clk registers, flat SS                  393.7 to 417.1 ps  393.8 to 416.8 ps
   slice pin, flat SS                          147.2 to 147.5 ps  147.0 to 147.3 ps
   block skew, flat SS                         44.9 ps            66.7 ps
   block skew, flat FF (check)                 51.6 ps            47.9 ps
   flat hold, FF (check)                       +2.8 ps            +8.8 ps
   clock chains differing from R4              --                 1,466 (one buffer)
   ==========================================  =================  =================

5. Not checked
==============

The rounded-up root was not built. The FF corner was not traced, and its figures are the
check's. The difference at the root was not reproduced beyond the 0.1 ps of
the log, and the one-cell difference in the top's placed database was not
followed. Cell positions along the clock paths were not compared, only their
names, types and arrivals. Each SS session took about 6 minutes at 2
threads. A first pair of sessions stopped on a script error before the path
listing, after the arrivals had been written.
