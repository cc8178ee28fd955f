=====================================
Top back end and sign-off (T3 to T8)
=====================================

1. Tree builder's tree and the trunk rule (T3)
==============================================

The placed top of run T2 was re-placed on the routed slice's views and taken
through the clock tree and routing by the flow of commit 1349271, with the
slices as macro sinks of the tree builder. With the double-spacing rule on
the trunk nets before global routing, the router never cleared its overflow
at the slice edges:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 27/30
   violation type: Horizontal congestion
           srcs: net:clknet_0_core_clk
           comment: capacity:0 usage:1 overflow:1

Two global routes from the same clocked database decided the cause. With the
rule and the clock layers widened to M4 to M7, overflow was still present
after 20 extra iterations. Without the rule and with the clock layers at M6
and M7, the route ended clean in 177 s. The rule is therefore assigned after
global routing, before detailed routing, and the detailed router met it with
no violation. The trunk nets keep to M6 and M7 by layer assignment.

The routed result showed the tree builder's own fault. It had balanced the
slices' internal latency against the top's registers with chains of delay
buffers along the channel, and it reached the channel registers late:

.. code-block:: text

    233.75         network latency u_slice1/core_clk
           763.87 network latency u_dispatch/g_lane[1].valid_q[1]$_SDFF_PN0_/CLK
    238.00    0.00 internal clock latency
   ---------------
    471.75  763.87 latency

The rule report gave 78.2% of the trunk on M6 and M7. The longest trunk
runs below M6 were the two channel branches of 128 um on M4, because the
global router takes a net that reaches a slice clock pin for a leaf.

2. Slice trunk of its own (T4)
==============================

Commit ad0c01b takes the slice clock pins off the tree before it is built.
A buffer beside the port drives the top's tree and a buffer at the centre
of the four slice pins, which drives one buffer beside each pin, so the long
nets stay on the clock layers and only four short nets touch the pins. The
top's registers and ``cfg_clk`` are delayed to the slices by a chain at
their roots. The first build of this tree failed sign-off's structure check,
because a balance buffer and its output net had the same name, which the
netlist reader rejects. It was rebuilt with distinct net names from a clean
top by ``make top-final`` (commit 7baaf5b, 8 threads).

The whole ``signoff`` run of ``amo_top`` on that build failed four checks:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: axil_bresp[0], axil_rresp[0]
           fail unread_input: axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 558 crossings with no [[crossing]] entry
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 18 pins over; worst output510/A 0.3656 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 203.77 ps (at most 60), u_dispatch/g_lane[1].valid_q[3]$_SDFF_PN0_/CLK
   SIGNOFF FAIL amo_top (not signed off): 25 passed; failed: structure, crossings, clocks, electrical

Setup slack was +15.9 ps at SS and hold +0.6 ps at FF, the static IR drop
1.38% against 2.5%, DRC and LVS clean, and the trunk share 92.5%. The flat
run over both levels found the top's flip-flops spread from 378.7 to 472.2 ps
at SS, and the block's from 378.7 to 512.5 ps, 133.8 ps against 100 ps. It
also found one setup miss of 29.9 ps from ``rsp1_ready`` to the enable of the
event counter gate, because the port budget's reference register, taken near
the mean of every flip-flop of the block, lies later in the flat run than in
the top alone.

The causes and fixes were these:

- The low response bits of AXI4-Lite are 0 for OKAY and SLVERR, and the byte
  offset of a word register is not decoded. Both are listed under
  ``[[allow]]`` with their reasons.
- The crossings are between ``core_clk`` and ``cfg_clk``, which the
  specification makes one synchronous pair. The configuration relates them.
- The slew misses lay within 14% of the limit on long nets that the flow's
  estimate had passed. Repair now aims 20% under the limit.
- One dispatch register in front of an east slice shared a leaf with its
  gate's registers in the strip, 180 um away. Leaves are now clustered within
  50 um.
- The top's gated branches ran from 396 to 490 ps after the tree. The tree
  builder's -balance_levels gave the same arrivals to the picosecond. Each
  gate's branch is now delayed after the gate to the latest branch of its
  clock, and the roots to 25 ps under the slices' latest flip-flop. At the
  tree stage the spread fell from 94 to 40 ps.

3. Balanced top (T5)
====================

The top was built again from its placement with these changes (commit
afff6bd). Structure and crossings passed, and two checks still failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst output512/A 0.3522 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 149.76 ps (at most 60), u_dispatch/g_lane[0].valid_q[3]$_SDFF_PN0_/CLK; 12 of 1603 pins over

The flat run at SS put every flip-flop of the block between 454.7 and
510.6 ps, a skew of 55.9 ps, with setup slack +26.4 ps and hold +13.4 ps.
Idle standard-cell power came to 11.7% of the full load. The whole run was
stopped after these results, so DRC, LVS and mutants were not run on T5.

The remaining slew misses had two causes. The tree builder does not cluster
a gate's small branch, so the cluster limit left the east dispatch registers
on their lane's leaf, 130 um from its buffer. The last flip-flop of each
slice chain drives its scan output pin, and repair does not buffer a net
that a slice pin drives, so the nets from the west slices to the south ports
stayed unbuffered at up to 150 um. After the tree, a flip-flop more than
50 um from its leaf's driver now gets a buffer of its own beside it (five
leaves), and before global routing each slice scan output net of 80 um or
more gets a buffer in the channel beside its pin (18 nets).

4. Leaf buffers (T6 to T8)
==========================

Run T6 (commit b718d12) cleared the electrical check, but its leaf split
measured each flip-flop's distance from the leaf's driver. In the strip lanes
that took the gate's near registers for the far ones, gave them the new
buffer, and left the east register on the long leaf:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 270.7 ps (at most 60), u_dispatch/g_lane[0].valid_q[1]$_SDFF_PN0_/CLK; 24 of 1603 pins over

The flat run put the block's flip-flops between 450.4 and 552.7 ps, a skew
of 102.3 ps. Run T7 (commit 169e188) split at the median of each leaf's
flip-flops, which put a buffer beside each of the four east dispatch
registers. That buffer still hung on the leaf, so the leaf's near registers
saw the 130 um branch to it:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 71.483 ps (at most 60), u_dispatch/g_lane[0].credit_q[1]$_SDFF_PN1_/CLK; 13 of 1603 pins over

Every other check of T7 that had finished passed, setup +61.2 ps at SS and
hold +2.6 ps at FF on the flow's SPEF. Run T8 feeds each far buffer from the
net above its leaf driver, which drives only buffers and so routes on the
clock layers, and leaves the leaf to its near registers.

5. Passing run (T8)
===================

Run T8 (commit 39bc97a) is the routed top of the hand-off. Its whole run
passes:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's row of runs/signoff.csv, so its record check had
nothing to compare. The figures of the last four runs are listed below.

.. table:: Top runs T4 to T8

   ================================  ==========  ==========  ==========  ==========
   Figure                            T4          T5          T7          T8
   ================================  ==========  ==========  ==========  ==========
   setup slack, SS                   +15.9 ps    --          +61.2 ps    +59.8 ps
   hold slack, FF                    +0.6 ps     --          +2.6 ps     +1.0 ps
   clock slew at TT, worst pin       203.8 ps    149.8 ps    71.5 ps     59.3 ps
   signal slew misses at SS          18          2           0           0
   top's own clock skew (sign-off)   83.3 ps     --          90.3 ps     29.2 ps
   block skew, flat, SS              133.8 ps    55.9 ps     95.4 ps     58.1 ps
   block insertion, flat, SS         512.5 ps    510.6 ps    539.0 ps    514.3 ps
   flat setup, SS                    -29.9 ps    +26.4 ps    +26.4 ps    +26.4 ps
   flat hold, FF                     --          --          +3.3 ps     +3.0 ps
   trunk on M6 and M7                92.5%       92.4%       92.1%       92.4%
   static IR drop                    1.38%       --          1.38%       1.38%
   placed cells                      12,779      --          13,163      13,177
   ================================  ==========  ==========  ==========  ==========

The project's checks on T8 and the slice of S4 all pass but the trunk share:

.. code-block:: text

   CHECK flat_timing/slow/both_clocks/skew: PASS 58.1 ps between the earliest and the latest flip-flop of either clock
   CHECK flat_timing/slow/core_clk/insertion: PASS 514.3 ps, earliest 456.2 ps (at most 600.0 ps)
   CHECK flat_timing/fast/hold: PASS 3.0 ps (at least 0 ps)
   CHECK power_ratio: PASS 11.7% (1.558 of 13.364 mW standard-cell power, 4 slices and the top) (at most 15.0%)
   CHECK rules/amo_top/trunk_layers: FAIL 92.4% of 1467.6 um on 48 nets (M1 0.0, M2 10.2, M3 34.2, M4 29.4, M5 37.0, M6 984.1, M7 372.5 um)
   CHECK rules/amo_top/reserved_tracks: PASS 0 of 3929 M6 signal shapes in 224 bands

.. image:: amo_top_routed.png

6. Open points
==============

The trunk share stays below 95% at both levels. The top's trunk is 48 nets
and 1,468 um, and its 111 um off M6 and M7 are the drops to the pins of the
clock gates, the tree buffers and the slices' M5 clock pins. Hold at FF is
thin, +1.0 ps in sign-off and +3.0 ps in the flat run, and the worst clock
slew at TT is 59.3 ps against 60 ps. The slice views come from the routed
slice one corner a session, and the SRAM models are typical-only, so the
top's timing is an estimate.
