=================================
Marshland-AMO integration notes
=================================

1. Design
=========

Marshland-AMO is the remote atomic bitmap-update unit of the NIC. It is
delivered as one hard block, ``amo_top``, which contains four hardened slices
(``amo_slice``) and 18 SRAM macros: four fakeram_256x64 in each slice and one
fakeregfile_128x64 in each of the top's two reorder buffers. Each NIC carries
two instances. The outline was fixed at RTL freeze, and the two levels are
listed below as built.

.. table:: Outline

   ==============  ===================  ===========  ===================  ===========
   Level           Die                  Die area     Core                 Core area
   ==============  ===================  ===========  ===================  ===========
   ``amo_slice``   113.40 x 113.40 um   12,860 um2   111.78 x 111.78 um   12,495 um2
   ``amo_top``     266.11 x 240.84 um   64,090 um2   263.95 x 238.68 um   63,000 um2
   ==============  ===================  ===========  ===================  ===========

The slices stand 2 by 2 in the east of the block, 11.88 um apart, and the
west strip holds the ingress ports, the reorder buffers and the configuration
slave. The port and register behaviour is given in the Marshland-AMO port and
register guide. These notes give what the chip must provide around the block
and what it receives.

2. Hand-off views
=================

``make signoff`` builds both levels from the sources and ends with
``make handoff``, which writes the views of that one build into
build/handoff. The files of each level are listed below, for ``LEVEL`` of
``amo_slice`` and ``amo_top``. The chip integrates ``amo_top``. The slice's
views are handed over because its GDS is part of the block's and its
netlist, SPEF and constraints are needed for a flat analysis.

.. table:: Hand-off files of each level

   ==================================  ==========================================================
   File                                Content
   ==================================  ==========================================================
   ``LEVEL.gds``                       layout; the top's includes the slices' layout
   ``LEVEL.lef``                       abstract: outline, pins, obstructions, open M6 bands
   ``LEVEL_CORNER.lib``                timing model at ``slow``, ``typical`` and ``fast``
   ``LEVEL.v``                         gate-level netlist as signed off; the top's instantiates
                                       ``amo_slice`` four times
   ``LEVEL_CORNER.spef``               extracted parasitics of the level's own wires
   ``LEVEL_MODE_CORNER.sdc``           stand-alone constraints for ``func`` and ``shift``
   ==================================  ==========================================================

The folder also holds ``rule_report.txt`` (section 9), ``power_report.txt``
(section 7) and ``sdc_readback.txt`` (below).

The LEF abstracts cover every layer that the level routes, from M1 up, over
the whole outline, except the reserved M6 bands (section 8), which are left
open. The top's abstract has its signal pins on M4 and M5 and its supply pins
on M9. The slice's has its signal pins on M5, its clock pin on M6 (over the first
two M6 tracks of its pin edge, 0.768 um long, opened two tracks round so that the
top's trunk lands on it from M7) and its supply pins on M6.

The Liberty models are written one corner a session, because with several
corners loaded the fast model took the slow corner's clock-to-output. No
driving cell is set on the clock ports while they are written, so that the
chip's own driver is not counted twice. The top's models are written from
the top and slice netlists linked as one design with their merged
parasitics, so every arc and the clock tree path of ``core_clk`` run through
the slices' own trees.

The slice's Liberty models were compared path by path with a flat analysis
of both levels on the final layout of run R7. The top was timed on the
models that it was built with, as sign-off loads them (one corner a session,
the model of that corner, the committed SDC of the mode, propagated clocks
and the top's SPEF). The flat analysis linked the final netlists of both
levels with one SPEF merged from the two. Both took the eight worst boundary
paths of the models in each group below and the worst flat path through any
slice pin in each direction, in functional mode, with setup at SS and hold
at FF. The clock reaches the slice pins within 0.13 ps of the flat figure at
SS and FF. A model's setup and hold values are single numbers, not tables of
the input edge, so setup is taken at the 300 ps input edge budget (section
6) and hold at an ideal edge. Against the flat analysis:

.. table:: Accuracy of the slice Liberty models on boundary paths, run R7

   ================================  =========  ===============================================
   Paths                             Check      Model against flat
   ================================  =========  ===============================================
   into a slice, scan inputs         setup, SS  56.1 to 63.6 ps pessimistic
   into a slice, reset and control   setup, SS  59.5 to 70.6 ps pessimistic
   out of a slice                    setup, SS  3.2 ps pessimistic to 4.4 ps optimistic
   into a slice, scan inputs         hold, FF   6.4 ps pessimistic to 1.2 ps optimistic
   into a slice, from the dispatch   hold, FF   1.6 ps pessimistic to 9.8 ps optimistic (no
                                                OCV on the slice's own clock and data paths)
   out of a slice                    hold, FF   4.2 to 6.9 ps optimistic (one clock-to-output
                                                table, from the late analysis)
   ================================  =========  ===============================================

The top drives the slice inputs of these paths with edges of 32 to 53 ps at
SS. At such edges the slice's input hold buffers are much faster than at 300
ps, so the setup arcs read 81 to 88 ps more than the slice takes. The OCV of
the slice's own paths, which the arcs leave out, takes 6 to 22 ps of this
back. The worst edge at any slice input of R7 is 260.5 ps (``sreq1_addr[6]``
of ``u_slice2``), within the limit. The models of release 1.1 took setup at
an ideal edge and read 74.7 to 171.4 ps optimistic on the slice scan inputs
at SS. At hold the ideal edge and the missing OCV nearly cancel on the scan
inputs. Scan shift gives the same figures within 2.8 ps on these paths.

The top's own setup at SS is +27.1 ps on the models, as its sign-off reads
it, and +20.1 ps flat, as the flat timing check reads it. Both are the same
path, from ``rsp0_ready`` to the enable of the clock gate
``u_cfg/u_event_gate``, which lies in the top, and the cells and wires of
the path have the same delays in both. The 7.0 ps difference comes from the
reference of the port budgets, the register whose clock arrival is nearest
the mean of its clock. At the top alone that mean covers the top's own
flip-flops and picks ``u_rob1/head_q[3]`` (403.9 ps), while flat it also
covers the slices' and picks a window register of ``u_slice3`` (410.9 ps).
The same reference moves the scan input paths by 7.0 ps. Their worst,
``scan_in[20]`` into ``u_slice3``, has +67.2 ps on the models and +129.6 ps
flat. At FF the top reads hold +8.0 ps on the models and +6.4 ps flat. The
flat worst is the input ``req0_vertex[10]`` of the top, which reads +11.7 ps
on the models, again through the budget reference.

An integrator who times the top on these models should keep about 10 ps of
hold margin at FF at the slice boundary, or time it flat. The setup arcs
hold for every edge up to the limit, which the models carry as
``max_transition`` on every input pin, so the top's timing checks the edge
at each slice input.

ASAP7 has one extraction rule set, so the three SPEF files of a level hold
the same extraction under each corner's name. The top's SPEF covers the
top's own nets up to the slice pins, and the slice's covers one slice, which
the top instantiates four times.

Each SDC is the committed constraint file of its level and mode, read on the
final layout with the built tree and its parasitics and written back by the
timer. It needs no script of the flow. The port budgets are written as
delays against the clock with a reference pin, the register whose clock
arrival is nearest the mean of its clock at that corner, so the three corner
files of a mode differ in their reference pins only. The ``set_logic_dc``
lines mark the tied enables of the always-enabled clock gates, because
OpenSTA passes no clock edge through a gate whose enable is a constant. Every
SDC is read back by ``sta`` alone on its level's netlist with that corner's
Liberty files, and ``make handoff`` fails on any warning or error, such as
an object that matches nothing or an unknown command. ``sdc_readback.txt``
holds the result of each read-back.

What was run on the views: sign-off of both levels (the top's with the slice
as its LEF abstract, its Liberty models and its GDS), the read-back of every
SDC, and the flat timing run of the project's own checks, which links both
netlists with one merged SPEF. The LEF abstracts and Liberty models were not
used in a chip-level placement or timing run, and the GDS was not merged
into a chip.

3. Pins
=======

The top's pins stand on two edges, as listed below. Coordinates are pin
centres in the block's own frame, with the origin at its south-west corner.

.. table:: Pins of ``amo_top``

   =====  =====  ==================================================  =====  ========================
   Side   Layer  Pins                                                Count  Span
   =====  =====  ==================================================  =====  ========================
   west   M4     ``rsp1_*``                                             21  y 68.84 to 76.52 um
   west   M4     ``req1_*``                                             51  y 97.21 to 116.41 um
   west   M4     ``core_clk``, ``core_rst_n``                            2  y 120.25 and 120.64 um
   west   M4     ``req0_*``                                             51  y 124.43 to 143.63 um
   west   M4     ``rsp0_*``                                             21  y 179.00 to 186.68 um
   south  M5     ``axil_*``                                            106  x 3.08 to 20.51 um
   south  M5     ``cfg_clk``, ``cfg_rst_n``                              2  x 11.58 and 11.72 um
   south  M5     ``test_mode``, ``scan_en``, ``scan_in[27:0]``,         58  x 141.61 to 149.82 um
                 ``scan_out[27:0]``
   --     M9     ``VDD``, ``VSS``                                        2  straps over the block
   =====  =====  ==================================================  =====  ========================

The north and east edges carry no signal pins. The exact shapes are given by
the LEF abstract. The request and response pins face the packet pipeline,
and the request pins of each port lie beside the channel that leads to the
slices.

4. Clocks
=========

The block has two clock ports, listed below with their entry points.

.. table:: Clock ports

   ==============  ==========  =======================  ======================================
   Port            Period      Entry                    Source
   ==============  ==========  =======================  ======================================
   ``core_clk``    1,250 ps    west edge, y 120.25 um   NIC clock controller
   ``cfg_clk``     2,500 ps    south edge, x 11.58 um   the source of ``core_clk``, divided by 2
   ==============  ==========  =======================  ======================================

``cfg_clk`` must be divided by two from the source of ``core_clk`` in the
NIC's clock controller and reach the block with its rising edges on rising
edges of ``core_clk``. The block times the two as one synchronous pair and
has no synchronizer between them, so every path between the clocks is timed
over one ``core_clk`` period from aligned edges. The two ports must therefore
be balanced to each other within the block's skew budget. Inside the block
both clocks are balanced to one common insertion delay.

``core_clk`` enters beside the horizontal channel, and a buffer beside the
port drives the top's own tree and the trunk to the four slice clock pins.
``cfg_clk`` clocks only the configuration slave and its handshakes at the
top. The insertion delays from each port to the block's flip-flops are
listed below, from the flat run of both levels on the final layout under the
committed functional constraints, with their 5% derate and a BUFx2 driving
each clock port.

.. table:: Insertion delay, flat run R7

   ==============  ======  ============  ============  =============================
   Clock           Corner  Earliest      Latest        Flip-flops
   ==============  ======  ============  ============  =============================
   ``core_clk``    SS      383.6 ps      431.2 ps      13,958 (slices and top)
   ``core_clk``    FF      227.8 ps      268.4 ps      13,958
   ``cfg_clk``     SS      392.3 ps      414.9 ps      137 (configuration slave)
   ``cfg_clk``     FF      228.6 ps      242.4 ps      137
   ==============  ======  ============  ============  =============================

The port budgets of section 6 count from the mean clock arrival at the
block's registers of each clock, which is the latency that the chip must
balance to: the chip's registers that exchange data with the block must see
their clock edge at the block's clock port plus that latency. Sign-off of
run R7 reports a clock latency of 373.9 ps for the top at SS. The Liberty
models of ``amo_top`` give the range of each clock at every corner as its
clock tree path, listed below, from the earliest to the latest clock pin of
the model (the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of
R7's hand-off models).

.. table:: Clock tree path of the ``amo_top`` Liberty models, run R7

   ==============  ==================  ==================  ==================
   Clock           SS                  TT                  FF
   ==============  ==================  ==================  ==================
   ``core_clk``    286.7 to 400.8 ps   223.7 to 300.5 ps   188.2 to 251.2 ps
   ``cfg_clk``     344.4 to 376.6 ps   255.2 to 278.4 ps   205.0 to 223.1 ps
   ==============  ==================  ==================  ==================

The models are written without derate or driving cell, so they read lower
than the flat run. In scan shift both clock ports carry the 100 MHz scan
clock, and their insertion delays need no balancing against the chip.

5. Resets
=========

Both resets are synchronous and active low, and each is sampled by its own
clock, so the clocks must run while a reset is asserted. Their rules are
listed below.

.. table:: Reset rules

   ===============  ====================================  ==========================================
   Reset            Minimum length                        Pin
   ===============  ====================================  ==========================================
   ``core_rst_n``   8 rising edges of ``core_clk``        west edge, beside ``core_clk``
   ``cfg_rst_n``    4 rising edges of ``cfg_clk``         south edge, beside ``cfg_clk``
   ===============  ====================================  ==========================================

At power-on both resets must be asserted together, each for at least its
minimum length. Either reset can also be asserted alone at any time. A core reset alone holds the request
ports and the AXI4-Lite ready outputs at 0 until the last reset stage has
released, at most 8 ``core_clk`` cycles after ``core_rst_n`` rises. A
configuration reset alone cancels a clear in progress and holds the request
ports at 0. The effect of each reset alone is given in the port and register
guide, section 7.

The bitmap is undefined after power-on, after scan shift and after a
cancelled clear, so software must write ``CONTROL.CLEAR`` and wait for
``STATUS.CLEAR_BUSY`` to read 0 before the first request.

6. Port budgets
===============

The block assumes the boundary conditions below. Delays count from the mean
clock arrival at the block's registers of the interface's clock, and every
input is driven by ``BUFx2_ASAP7_75t_R`` in the top's constraints.

.. table:: Port budgets in functional mode

   ==================================  ===========  ===========  ============  =======
   Ports                               Clock        Input delay  Output delay  Load
   ==================================  ===========  ===========  ============  =======
   requests (``reqP_*``)               core_clk     550 ps       500 ps        4 fF
   responses (``rspP_*``)              core_clk     550 ps       500 ps        4 fF
   AXI4-Lite (``axil_*``)              cfg_clk      1,300 ps     1,300 ps      8 fF
   ``core_rst_n``                      core_clk     550 ps       --            --
   ``cfg_rst_n``                       cfg_clk      550 ps       --            --
   ==================================  ===========  ===========  ============  =======

The request and response budgets leave the packet pipeline, which is adjacent
on the west side, 550 ps and 500 ps of the 1,250 ps period. The AXI4-Lite
budget leaves the configuration hub, which is distant, 1,300 ps of the
2,500 ps period in each direction. Every minimum delay is 0, so the chip's
side must hold each input for at least the block's hold requirement, which
the Liberty models give. In scan shift every port has 2,000 ps of the
10,000 ps scan period on each side.

The edge at each input is limited as listed below. Each level's Liberty
models carry the limit as ``max_transition`` on every input pin and take
their setup arcs at that edge, and the budgets are set in
constraints/input_edge.tcl.

.. table:: Input edges of each level

   ==============  ===========================  ===========================  ==============
   Level           Early analysis (hold)        Late analysis (setup)        Model limit
   ==============  ===========================  ===========================  ==============
   ``amo_top``     BUFx2 driving cell           BUFx2 driving cell           300 ps
   ``amo_slice``   BUFx2 driving cell           300 ps input transition      300 ps
   ==============  ===========================  ===========================  ==============

The slice's sign-off keeps the BUFx2 driving cell at both edges, because it
requires a driving cell at min and max and OpenSTA ignores an input
transition on a port that has one. The slice's ECO check, which runs in both
modes at SS and FF on the final layout, and its hand-off constraints use the
300 ps edge at max. The top must deliver every slice input within that edge,
and its own ECO check and sign-off hold the slice pins to the models' limit.
A chip that drives the block must keep every input edge within 300 ps. The
top's own timing was signed off at the BUFx2 edge, and its models' setup
arcs cover edges up to the limit.

7. Power
========

The block has one supply, ``VDD``, and its ground ``VSS``, at 0.63 V at the
slow corner. M8 and M9 carry power only, and the block's signals route on M1
to M7. The grid is listed below.

.. table:: Power grid of ``amo_top``

   =======  ======================================================================
   Layer    Straps
   =======  ======================================================================
   M9       1.6 um straps, a pair every 8.0 um, upright; the block's supply pins
   M8       1.6 um straps, a pair every 10.8 um, across M9
   M7       0.288 um straps, a pair every 5.376 um, upright over the whole core
   M6       the slices' own straps and supply pins, joined from M7
   M1, M2   rails of the rows in the west strip and the channels
   =======  ======================================================================

The chip feeds the block at bump sites on a 50 um pitch for each rail on the
M9 straps: 50 sites for ``VDD`` and 49 for ``VSS``, whose positions are
given in the block's sign-off configuration, and the chip must connect every
site. The static IR-drop budget of each rail is 3% of the supply, split into
2.5% at the top and 0.5% in each slice, because the two drops add. Sign-off
of run R7 read 1.26% at the top and 0.38% in a slice. The chip's own drop up
to the bump is outside this budget. The macro currents behind these figures
are taken as 3 mW for each fakeram_256x64 and 2 mW for each
fakeregfile_128x64.

The standard-cell power of the block in run R7, from the power report, is
12.89 mW over the sustained workload and 1.43 mW in idle with the clocks
running (11.1%, against the limit of 15%). A slice takes 2.22 mW and
0.23 mW (10.3%), and the top's own cells 3.99 mW and 0.51 mW (12.8%). Of the
block's flip-flops 97.4% sit behind clock gates.

8. Reserved routing tracks
==========================

One M6 track in four over each slice is reserved for the NIC's own routing,
as a band of 8 tracks in every 32. At the 64 nm M6 pitch a band is 0.512 um
wide in every 2.048 um, counted from the first M6 track of the slice. The
block draws no signal wire on these tracks, and the rule report shows it.
Both abstracts leave the bands open on M6, and the top's abstract leaves 220
of them open over its four slices. Tracks over the west strip and the
channels are not reserved. A wire of the NIC in a band crosses the slice's
own M6 supply straps nowhere, since those lie between the bands.

9. Rule report
==============

``rule_report.txt`` gives, for each level's routed database, the share of the
clock trunk on its assigned layers (M5 and M6 in a slice, M6 and M7 at the
top), the padding of every flip-flop and every cell with five or more signal
pins, the signal wires on the reserved M6 tracks, and the double spacing of
the trunk, measured from each drawn trunk shape to the nearest shape of
another net on its layer. In run R7 the trunk share was 95.6% in the slice
and 96.0% at the top, against 95%, and the rest of the report passes. Both
levels route their trunk alone before the other nets and hold it while
they are routed.

10. Test
========

In functional mode ``test_mode`` and ``scan_en`` must be held at 0, and the
block treats them as static. In scan shift both are 1, both clock ports carry
the 100 MHz scan clock, and every clock gate is open through its test
enable. The SRAMs are held idle while ``test_mode`` is 1, so shift never
writes the bitmap. The block has 28 scan chains, listed below. No chain mixes
the two clocks.

.. table:: Scan chains

   ==========  =============================  ============  ======================
   Chains      Flip-flops                     Clock         Polarity
   ==========  =============================  ============  ======================
   0 to 23     520 or 521, six in each slice  ``core_clk``  every second inverting
   24          137, the top's                 ``cfg_clk``   inverting
   25 and 26   489 each, the top's            ``core_clk``  inverting
   27          488, the top's                 ``core_clk``  not inverting
   ==========  =============================  ============  ======================

Chain k shifts from ``scan_in[k]`` to ``scan_out[k]``. The top's 1,466
``core_clk`` flip-flops are cut by height into three chains of equal count,
chain 27 the southmost. The scan flip-flops have only an inverted output, so
a chain with an odd number of inversions gives each bit out complemented. The
scan shift check shifts through every chain in a simulation of the final
netlists. Only functional mode and scan shift are timed. No capture mode is
constrained and no ATPG was run.

11. Estimates
=============

The SRAM macros have only typical-corner models, so their own delays are
derated by 10% each way instead of 5%, and every timing figure of a path
through an SRAM is an estimate at SS and FF. Their power is taken from the
fixed currents of section 7, not from activity. The block's timing was
signed off with the slices as abstract views at the top and checked flat by
the project's own run, whose merged SPEF counts the pin capacitance at a
slice edge from both sides and has no coupling across the edge.
