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
of both levels on the final layout of run R8. The top was timed on the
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

.. table:: Accuracy of the slice Liberty models on boundary paths, run R8

   ================================  =========  ===============================================
   Paths                             Check      Model against flat
   ================================  =========  ===============================================
   into a slice, scan inputs         setup, SS  52.4 to 57.0 ps pessimistic
   into a slice, reset and control   setup, SS  59.7 to 70.0 ps pessimistic
   out of a slice                    setup, SS  11.8 ps pessimistic to 4.4 ps optimistic (the
                                                pessimistic ones end at ``scan_out``)
   into a slice, scan inputs         hold, FF   5.1 to 14.2 ps pessimistic
   into a slice, from the dispatch   hold, FF   1.5 ps pessimistic to 9.9 ps optimistic (no
                                                OCV on the slice's own clock and data paths)
   out of a slice                    hold, FF   9.4 to 13.8 ps optimistic (one clock-to-output
                                                table, from the late analysis)
   ================================  =========  ===============================================

The differences are the same when the top's inputs are timed at their
interface edges (section 6) in both analyses. The top drives the slice
inputs of these paths with edges of 28 to 50 ps at SS. At such edges the
slice's input hold buffers are much faster than at 300 ps, so the setup arcs
read 82 to 89 ps more than the slice takes. The OCV of the slice's own
paths, which the arcs leave out, takes 16 to 22 ps of this back. The worst
edge at any slice input of R8 is 253.1 ps (``sreq1_bit[2]`` of
``u_slice2``), within the limit. The models of release 1.1 took setup at an
ideal edge and read 74.7 to 171.4 ps optimistic on the slice scan inputs at
SS. At hold on the scan inputs the ideal edge costs the models 15 to 24 ps
and the missing OCV gives them 12.5 to 13.2 ps, so they read pessimistic
there. Scan shift gives the same differences on these paths within 0.01 ps.

The difference on the paths that start or end at a port of the top includes
the reference of the port budgets, the register whose clock arrival is
nearest the mean of its clock. At the top alone that mean covers the top's
own flip-flops and picks ``u_rob0/g_group[6].won_q[1]`` (390.2 ps at SS),
while flat it also covers the slices' and picks
``u_slice2/g_bank[0].u_rmw/mod_forward`` (405.8 ps). The top's own
flip-flops receive ``core_clk`` earlier than the slices' (section 4), so at
SS the reference moves these paths by 15.6 ps, in favour of the models on
the scan inputs and against them on the paths to ``scan_out``. At FF it
takes 3.2 ps from the hold of the scan inputs on the models.

The top's worst setup at SS on the models, as its sign-off reads it,
is +55.4 ps, on ``scan_in[6]`` into ``u_slice1``. Flat, the same path
has +108.4 ps, and the worst flat setup, +34.5 ps, lies inside the
slices, where the slice's own sign-off reads the same figure. At the
interface edges of section 6, as the top's ECO check and the flat
timing check take them, the path has +11.7 ps on the models and +64.7
ps flat. The top's own worst path, from ``u_ingress0/in_vertex_q[0]``
to the enable of the clock gate
``u_dispatch/g_lane[0].g_slice[3].u_channel_gate``, has +89.9 ps in
both, within 0.01 ps. At FF the top reads hold +6.7 ps on the models
and flat, on the same path in the top, the scan input of
``u_dispatch/g_lane[0].credit_q[1]``.

An integrator who times the top on these models should keep about 15 ps of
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
each clock port. The skew is given over every flip-flop of the clock and
over the top's own flip-flops alone.

.. table:: Insertion delay and skew, flat run R8

   ==============  ======  ========  ========  ==========  ========  =========================================
   Clock           Corner  Earliest  Latest    Block skew  Top skew  Flip-flops
   ==============  ======  ========  ========  ==========  ========  =========================================
   ``core_clk``    SS      362.2 ps  429.4 ps  67.2 ps     52.5 ps   13,958 in the slices and top, 1,466 in the top
   ``core_clk``    FF      216.4 ps  262.8 ps  46.4 ps     37.4 ps   13,958 and 1,466
   ``cfg_clk``     SS      396.4 ps  417.2 ps  20.8 ps     20.8 ps   137, all in the configuration slave
   ``cfg_clk``     FF      231.4 ps  243.3 ps  11.9 ps     11.9 ps   137
   ==============  ======  ========  ========  ==========  ========  =========================================

The limit is 100 ps for both skews, and the skew between the earliest and
the latest flip-flop of either clock is that of ``core_clk`` at both corners.

The port budgets of section 6 count from the mean clock arrival at the
block's registers of each clock, which is the latency that the chip must
balance to: the chip's registers that exchange data with the block must see
their clock edge at the block's clock port plus that latency. Sign-off of
run R8 reports a clock latency of 375.9 ps for the top at SS, which is the
mean arrival of ``cfg_clk``. The mean arrival of ``core_clk`` is 361.4 ps at
the top's own registers, as sign-off counts it, and 376.0 ps over the
registers of both levels, as the flat run counts it. The Liberty models of
``amo_top`` give the range of each clock at every corner as its clock tree
path, listed below, from the earliest to the latest clock pin of the model
(the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of R8's
hand-off models).

.. table:: Clock tree path of the ``amo_top`` Liberty models, run R8

   ==============  ==================  ==================  ==================
   Clock           SS                  TT                  FF
   ==============  ==================  ==================  ==================
   ``core_clk``    265.4 to 398.9 ps   200.5 to 298.9 ps   164.7 to 245.7 ps
   ``cfg_clk``     348.0 to 379.2 ps   258.2 to 280.2 ps   207.4 to 224.2 ps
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
clock arrival at the block's registers of the interface's clock. In the
top's constraints every input is driven by ``BUFx2_ASAP7_75t_R``, and each
data input takes the edge of its interface at max (below).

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

Each data input of the top is timed at the edge of the interface that
drives it, as listed below, and every data input of a slice at 300 ps, which
the top must deliver. The top's flow repairs its inputs at these edges, and
the ECO check of each level, the flat timing check and the hand-off
constraints time them there at max, with the BUFx2 driving cell at min. The
Liberty models of each level carry each input pin's edge as its
``max_transition`` and take their setup arcs at it. The edges are set in
constraints/input_edge.tcl.

.. table:: Input edges

   ==================  ===========================================  ==========  ===================================================
   Inputs              Pins                                         Edge        Source
   ==================  ===========================================  ==========  ===================================================
   requests            ``reqP_valid``, ``reqP_vertex``,             150 ps      output stage of the adjacent packet pipeline,
                       ``reqP_tag``, ``reqP_op``                                within about 50 um of the pin
   responses           ``rspP_ready``                               150 ps      output stage of the adjacent packet pipeline
   AXI4-Lite           ``axil_*`` inputs                            300 ps      distant configuration hub, through repeaters up
                                                                                to 90 um apart
   test inputs         ``test_mode``, ``scan_en``, ``scan_in[*]``   300 ps      the chip's test controller, through repeaters
   resets              ``core_rst_n``, ``cfg_rst_n``                300 ps      the chip's reset controller, through repeaters
   clocks              ``core_clk``, ``cfg_clk``                    BUFx2       timed with the BUFx2 driving cell, no limit in
                                                                                the models
   slice data inputs   every input of ``amo_slice`` but its clock   300 ps      the top
   ==================  ===========================================  ==========  ===================================================

The worst slack from the inputs of each interface at these edges is listed
below for run R8, timed as the ECO check times it, on each level's final
database and SPEF with the slice as its Liberty models at the top. The first
two columns are functional mode.

.. table:: Slack from the inputs at their edges, run R8

   ==================  ===========  ===========  =================  ================
   Inputs              Setup, SS    Hold, FF     Shift setup, SS    Shift hold, FF
   ==================  ===========  ===========  =================  ================
   requests            +208.2 ps    +15.5 ps     +7,508.2 ps        +15.5 ps
   responses           +196.4 ps    +22.6 ps     +7,496.4 ps        +22.6 ps
   AXI4-Lite           +521.3 ps    +14.5 ps     +7,321.3 ps        +14.5 ps
   test inputs         +11.7 ps     +86.0 ps     +7,311.7 ps        +86.0 ps
   resets              +93.9 ps     +11.3 ps     +7,393.9 ps        +11.3 ps
   slice data inputs   +298.1 ps    +20.3 ps     +7,548.1 ps        +20.3 ps
   ==================  ===========  ===========  =================  ================

The worst setup of the test inputs is that of ``scan_in[6]`` into
``u_slice1``, through the slice model's setup arc at 300 ps, which reads
52.9 ps more flat (section 2). Hold is the same in both modes, because the
minimum delays and the early edges are.

The sign-off of both levels keeps the BUFx2 driving cell at both edges,
because its constraint check requires a driving cell at min and max and
OpenSTA ignores an input transition on a port that has one. Sign-off 1.6d
still fails its driver check in both modes (``no set_driving_cell for both
edges, min and max``) when the edges take the driving cell's place at max.
The ECO check of each level, which runs in both modes at SS and FF on the
final layout, stands in for it at the edges. At the BUFx2 edge the top's
sign-off reads setup +55.4 ps at SS and hold +6.7 ps at FF, and the
slice's +34.5 ps and +9.8 ps. The top's sign-off and ECO check hold every
slice pin to the models' 300 ps limit, and the flat timing check measures
the edge there (section 2). A chip that drives the block must keep every
input within the edge of its interface.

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
of run R8 read 1.26% at the top and 0.38% in a slice. The chip's own drop up
to the bump is outside this budget. The macro currents behind these figures
are taken as 3 mW for each fakeram_256x64 and 2 mW for each
fakeregfile_128x64.

The standard-cell power of the block in run R8, from the power report, is
12.96 mW over the sustained workload and 1.44 mW in idle with the clocks
running (11.1%, against the limit of 15%). A slice takes 2.22 mW and
0.23 mW (10.3%), and the top's own cells 4.06 mW and 0.52 mW (12.9%). Of the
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
another net on its layer. In run R8 the trunk share was 95.6% in the slice
and 95.4% at the top, against 95%, and the rest of the report passes. Both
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
