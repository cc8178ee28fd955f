==========================================
ECO stage and flat timing (T8, S6 and T10)
==========================================

1. ECO stage
============

The ECO stage is the last stage of each level (flow/amo_slice/eco.tcl,
flow/amo_top/eco.tcl, flow/eco.mk). It reads the routed database with its
extracted parasitics, repairs hold at FF above a margin and splits clock
leaves whose pins exceed a slew threshold, repairs slew, capacitance and
fanout on placement estimates, legalizes only the new and changed cells,
routes the changed nets incrementally and writes the flow variant ``eco``.
A check of its own (scripts/check_eco.tcl) then reads the extracted result
one corner a session and fails on any slew, capacitance or fanout violation,
negative setup at SS or negative hold at FF. Since release 1.0 it does so in
both modes, functional and scan shift, and also fails a mode with no timed
path. A level with nothing to repair
is written unchanged.

The thin margins of run T8 were read first. Hold at FF was +1.0 ps at
``u_ingress0/in_vertex_q[15]$_DFF_P_/D`` from port ``req0_vertex[15]``, with
ten endpoints under 5 ps, all input-port paths. The worst clock-pin slew,
59.3 ps at TT, was at ``u_dispatch/g_lane[0].credit_q[1]$_SDFF_PN1_/CLK`` on
a leaf whose BUFx12 driver stood 60 um from its six flip-flops, and three
sibling leaves of the dispatch lanes had the same shape.

The first form of the stage repaired T8 to hold +8.1 ps and clock slew
39.4 ps, but its extracted result had new violations at SS that T8 did not:

.. code-block:: text

   CHECK eco_slew: FAIL slow: ... -319.19 ps at u_cfg/wire957/A
   CHECK eco_capacitance: FAIL slow: ... -6.16 fF at u_cfg/wire2609/Y

The nets that the repair creates have no wire in the SPEF read into the
session (EST-0027), so the resizer had used a weak delay cell as a repeater
on a long net. The delay cells are now allowed only during the hold repair,
each new hold buffer at the top is moved to the centre of its loads, and the
slew repair runs on placement estimates, which cover every net. On T8 that
gave hold +8.1 ps, setup +44.6 ps and clock slew 39.4 ps at TT with no
violation.

In the slice, the moved hold buffers left two M2 shorts with old nets that
more than 60 router iterations did not clear, and the router also stopped
once with DRT-1231 on a pin far from any change. The stage now removes the
wires of the nets that the router names and routes again, at most three
times, and in the slice the hold buffers stay where the resizer puts them.

.. table:: ECO stage results

   ============================  ===========  ===========  ===========  ===========
   Figure                        T10 base     T10 ECO      S6 base      S6 ECO
   ============================  ===========  ===========  ===========  ===========
   hold at FF                    -0.2 ps      +8.1 ps      +9.2 ps      +10.3 ps
   setup at SS                   +41.2 ps     +40.1 ps     +19.5 ps     +19.5 ps
   hold buffers added            --           18           --           2
   clock leaves split            --           4            --           0
   slew, cap, fanout misses      --           0, 0, 0      --           0, 0, 0
   router violations             0            0            0            0
   stage run time, 7 to 8 thr.   --           5 min 40 s   --           4 min 41 s
   ============================  ===========  ===========  ===========  ===========

The base figures are the ECO session's own reading of the routed database
with its SPEF. The tighter slew limit of tests/cases/eco fails the check as
it must:

.. code-block:: text

   CASE slew_tight: eco_slew failed as it must
   CHECK eco_slew: FAIL slow: 40013 violations, worst slack -585.11 ps

2. Flat timing
==============

The flat run linked the top hierarchically and read each slice's SPEF on its
instance. A net that crosses a slice edge then got no wire capacitance at
all, for example ``clear_request``, ``sreq_addr[21]`` and ``slice_clock_0``,
and the timer named some slice-driven nets in a form it could not look up:

.. code-block:: text

   [WARNING ORD-0011] Hierarchical flow (-hier) is currently in development
   [ERROR STA-0232] net amo_top/amo_slice_u_slice2/srsp1_valid not found.

Reading order made no difference. The check now links the top flat and reads
one SPEF written by scripts/merge_spef.py, in which each slice port net is
joined into its top net at a node where the slice pin was, and every other
slice net stands under its ``u_sliceN/`` name. The parasitics item fails on
any partly annotated driver and on any unannotated driver with a load. On the
databases of S4 and T8:

.. table:: Flat run before and after the merged SPEF

   ===============================  ==================  ==================
   Figure                           before              after
   ===============================  ==================  ==================
   partly annotated drivers         236                 0
   unannotated drivers with loads   144 (not counted)   0
   ``clear_request`` wire cap       0.0 fF              42.96 fF
   setup at SS                      +26.4 ps            +26.4 ps
   hold at FF                       +3.0 ps             +3.0 ps
   block skew at SS, FF             58.1, 40.2 ps       64.9, 45.3 ps
   core_clk insertion at SS         514.3 ps            521.1 ps
   worst boundary path, SS setup    203.7 ps            113.5 ps
   worst boundary path, FF hold     17.8 ps             49.7 ps
   ===============================  ==================  ==================

Coupling between top and slice wires is in neither SPEF and stays out, and
the pin capacitance at a slice pin is counted from both sides. A copy of the
slice SPEF without the ``ctl_clear`` port net fails the check:

.. code-block:: text

   CHECK flat_timing/slow/parasitics: FAIL 0 of 1185 unannotated drivers with
     a load, 1 partly annotated u_cfg\/_2226_/Y
