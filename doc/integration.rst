=================================
Marshland-AMO integration notes
=================================

1. Design
=========

Marshland-AMO is the remote atomic bitmap-update unit of the NIC. It is
delivered as one hard block, ``amo_top``, which contains four hardened slices
(``amo_slice``) and 18 SRAM macros: four fakeram_256x64 in each slice and one
fakeregfile_128x64 in each of the top's two reorder buffers. Each NIC carries
two instances. Each slice holds a 24-entry merge window, for which its
outline is 143.64 um square, and the block's outline follows from the slice
abstract, the channels and the west strip. The two levels are listed below as
built in run R11, the build of release 1.7. Release 1.8 (run R12) changed
only the testbench and repeats R11's layouts and figures exactly.

.. table:: Outline

   ==============  ===================  ===========  ===================  ===========
   Level           Die                  Die area     Core                 Core area
   ==============  ===================  ===========  ===================  ===========
   ``amo_slice``   143.64 x 143.64 um   20,632 um2   142.02 x 142.02 um   20,170 um2
   ``amo_top``     326.59 x 301.32 um   98,409 um2   324.43 x 299.16 um   97,057 um2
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

Run R11 built both levels, ran their sign-off and the project's own checks
and wrote the hand-off folder in one ``make signoff``. Both levels are signed
off. The sign-off of each level passes every item that applies to it, and
every one of the project's own checks passes, the ECO check of both levels
included. The two items that missed in run R10 pass in R11. The top's routing
check finds no violation, and the slice's ``core_clk`` skew at SS in the
clock tree check is 74.7 ps against at most 80 ps.

.. table:: Hand-off files of each level

   ==================================  ==========================================================
   File                                Content
   ==================================  ==========================================================
   ``LEVEL.gds``                       layout; the top's includes the slices' layout
   ``LEVEL.lef``                       abstract: outline, pins, obstructions, open M6 bands
   ``LEVEL_CORNER.lib``                timing model at ``slow``, ``typical`` and ``fast``
   ``LEVEL.v``                         gate-level netlist of the final layout; the top's instantiates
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

The accuracy of the slice's Liberty models on boundary paths is found by
timing the top on the models as sign-off loads them (one corner a session,
the model of that corner, the committed SDC of the mode, propagated clocks
and the top's SPEF) against a flat analysis that links the final netlists of
both levels with one SPEF merged from the two. Both take the eight worst
boundary paths of the models in each group and the worst flat path through
any slice pin in each direction, in functional mode, with setup at SS and
hold at FF. A model's setup and hold values are single numbers, not tables
of the input edge, so setup is taken at the 300 ps input edge budget
(section 6) and hold at an ideal edge. The models also leave out the OCV of
the slice's own paths, and their one clock-to-output table, from the late
analysis, serves hold too.

The clock reaches the slice pins within 0.2 ps of the flat figure at SS and
FF. The models read as listed below against the flat analysis of run R11.

.. table:: Accuracy of the slice Liberty models on boundary paths, run R11

   ================================  =========  ===============================================
   Paths                             Check      Model against flat
   ================================  =========  ===============================================
   into a slice, scan inputs         setup, SS  39.9 to 56.4 ps pessimistic
   into a slice, reset and control   setup, SS  52.2 to 66.0 ps pessimistic
   out of a slice                    setup, SS  4.0 to 9.8 ps optimistic
   into a slice, scan inputs         hold, FF   22.6 to 26.7 ps optimistic
   into a slice, from the dispatch   hold, FF   12.4 to 13.4 ps optimistic (no OCV on the
                                                slice's own clock and data paths)
   out of a slice                    hold, FF   6.9 ps pessimistic to 9.9 ps optimistic (one
                                                clock-to-output table, from the late analysis)
   ================================  =========  ===============================================

At SS the differences are the same within 0.01 ps when the top's inputs are
timed at their interface edges (section 6) in both analyses. The top drives
the slice inputs of these paths with edges of 31 to 113 ps at SS. At such
edges the slice's input hold buffers are much faster than at 300 ps, so the
setup arcs read 59 to 88 ps more than the slice takes. The OCV of the
slice's own paths, which the arcs leave out, takes 23 to 32 ps of this back.
The worst edge at any slice input of R11 is 286.2 ps (``sreq0_slot[5]`` of
``u_slice2``), within the limit. On the paths out of a slice, and at hold,
the missing OCV and the late clock-to-output table favour the models.

The difference on the paths that start or end at a port of the top includes
the reference of the port budgets, the register whose clock arrival is nearest
the mean of its clock. At the top alone that mean covers the top's own
flip-flops and picks ``u_dispatch/g_lane[0].g_slice[0].bit_q[2]`` (482.5 ps at
SS), while flat it also covers the slices', whose clock arrives earlier, and
picks ``u_slice1/g_bank[2].u_rmw/wr_new[61]`` (472.3 ps). At SS the reference
moves these paths by 10.2 ps, against the models on the scan inputs. At FF the
top alone picks ``u_rob1/g_group[0].won_q[2]`` (302.7 ps) and the flat
analysis ``u_slice2/u_window/g_entry[1].g_slot[2].bit_q[4]`` (289.9 ps), so
12.9 ps of the models' optimism on the hold of the scan inputs comes from the
reference. The same 12.9 ps makes the models pessimistic on the hold of the
paths from a slice to the top's ``scan_out`` ports.

The top's worst setup at SS on the models, as its sign-off reads it, is
+62.3 ps, inside the top from ``u_ingress1/in_vertex_q[10]`` to the channel
clock gate of ``u_dispatch/g_lane[1].g_slice[3]``. The worst path into a
slice is ``scan_in[3]`` into ``u_slice0`` at +63.9 ps, which has +104.7 ps
flat, and the worst flat setup, +27.0 ps, lies inside the slices, where the
slice's own sign-off reads the same figure. At the interface edges of
section 6, as the top's ECO check and the flat timing check take them, that
scan path has +32.8 ps on the models and +73.6 ps flat. The scan inputs of
the east slices (chains 6 to 11 and 18 to 23) meet setup at these edges by
114.1 to 250.2 ps on the models and by 174.4 to 312.4 ps flat, since their
pins stand on the east edge (section 3). At FF the top reads hold +9.0 ps on
the models, inside the top from ``u_rob0/alloc_slot[2]`` to
``u_rob0/g_group[6].done_q[11]``. Its worst hold from a port, +10.9 ps from
``axil_araddr[4]`` to ``u_cfg/ar_index_q[2]``, reads +11.0 ps flat. The
worst flat hold, +0.3 ps, lies inside a slice.

An integrator who times the top on these models should keep about 27 ps of
hold margin at FF at the slice boundary and about 10 ps of setup margin at SS
on the paths out of a slice, or time the boundary flat. The setup arcs hold
for every edge up to the limit, which the models carry as ``max_transition``
on every input pin, so the top's timing checks the edge at each slice input.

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
lines mark the tied enables of the always-enabled clock gates and, in the
scan-shift files, the SE pin of every clock gate, which ``test_mode`` holds
at 1, because OpenSTA passes no clock edge through a gate whose enable is a
constant. Every SDC is read back by ``sta`` alone on its level's netlist
with that corner's Liberty files, and ``make handoff`` fails on any warning
or error, such as an object that matches nothing or an unknown command, on
a port budget without a reference pin, and on a register whose active clock
edge has no arrival. ``sdc_readback.txt`` holds the result of each
read-back.

What was run on the views of run R11: sign-off of both levels (the top's
with the slice as its LEF abstract, its Liberty models and its GDS), the
read-back of every SDC, which passed for all 12 files, and the flat timing
run of the project's own checks, which links both netlists with one merged
SPEF and passed in both modes at SS and FF. The LEF abstracts and Liberty
models were not used in a chip-level placement or timing run, and the GDS
was not merged into a chip.

3. Pins
=======

The top's pins stand on three edges, as listed below. Coordinates are pin
centres in the block's own frame, with the origin at its south-west corner.

.. table:: Pins of ``amo_top``

   =====  =====  ==================================================  =====  ========================
   Side   Layer  Pins                                                Count  Span
   =====  =====  ==================================================  =====  ========================
   west   M4     ``rsp1_*``                                             21  y 83.96 to 91.64 um
   west   M4     ``req1_*``                                             51  y 127.45 to 146.65 um
   west   M4     ``core_clk``, ``core_rst_n``                            2  y 150.44 and 150.83 um
   west   M4     ``req0_*``                                             51  y 154.67 to 173.87 um
   west   M4     ``rsp0_*``                                             21  y 224.36 to 232.04 um
   south  M5     ``axil_*``                                            106  x 3.08 to 20.51 um
   south  M5     ``cfg_clk``, ``cfg_rst_n``                              2  x 11.58 and 11.72 um
   south  M5     ``test_mode``, ``scan_en``, ``scan_in[27:24]``,        10  x 21.61 to 22.91 um
                 ``scan_out[27:24]``
   south  M5     ``scan_in[5:0]``, ``scan_in[17:12]``,                  24  x 174.30 to 177.61 um
                 ``scan_out`` of the same chains
   east   M4     ``scan_in[11:6]``, ``scan_in[23:18]``,                 24  y 146.27 to 155.05 um
                 ``scan_out`` of the same chains
   --     M9     ``VDD``, ``VSS``                                        2  straps over the block
   =====  =====  ==================================================  =====  ========================

The north edge carries no signal pins. The exact shapes are given by the LEF
abstract. The request and response pins face the packet pipeline, and the
request pins of each port lie beside the channel that leads to the slices.
The scan pins of the east slices (chains 6 to 11 and 18 to 23) lie on the
east edge at the mouth of the horizontal channel, about 35 um along it from
those slices' own scan pins. The scan pins of the west slices lie on the
south edge at the mouth of the vertical channel. ``test_mode``, ``scan_en``
and the pins of the top's own chains lie at the south end of the west strip,
beside the AXI4-Lite pins.

4. Clocks
=========

The block has two clock ports, listed below with their entry points.

.. table:: Clock ports

   ==============  ==========  =======================  ======================================
   Port            Period      Entry                    Source
   ==============  ==========  =======================  ======================================
   ``core_clk``    1,250 ps    west edge, y 150.44 um   NIC clock controller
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

.. table:: Insertion delay and skew, flat run R11

   ==============  ======  ========  ========  ==========  ========  ==========================================
   Clock           Corner  Earliest  Latest    Block skew  Top skew  Flip-flops
   ==============  ======  ========  ========  ==========  ========  ==========================================
   ``core_clk``    SS      481.7 ps  556.9 ps  75.2 ps     42.4 ps   25,550 in the slices and top, 1,466 in the top
   ``core_clk``    FF      295.9 ps  346.9 ps  51.0 ps     44.7 ps   25,550 and 1,466
   ``cfg_clk``     SS      514.6 ps  536.1 ps  21.5 ps     21.5 ps   137, all in the configuration slave
   ``cfg_clk``     FF      299.7 ps  313.0 ps  13.3 ps     13.3 ps   137
   ==============  ======  ========  ========  ==========  ========  ==========================================

The limit is 100 ps for both skews. The skew between the earliest and the
latest flip-flop of either clock is that of ``core_clk`` at both corners,
because the ``cfg_clk`` flip-flops lie within its range. The latest
``core_clk`` flip-flop at SS lies 43.1 ps inside the insertion limit of
600 ps.

The port budgets of section 6 count from the mean clock arrival at the
block's registers of each clock, which is the latency that the chip must
balance to: the chip's registers that exchange data with the block must see
their clock edge at the block's clock port plus that latency. Sign-off of
run R11 reports a clock latency of 488.9 ps for the top at SS, which is the
mean arrival of ``cfg_clk``. The mean arrival of ``core_clk`` is 482.5 ps at
the top's own registers, as sign-off counts it, and 472.4 ps over the
registers of both levels, as the flat run counts it. The Liberty models of
``amo_top`` give the range of each clock at every corner as its clock tree
path, listed below, from the earliest to the latest clock pin of the model
(the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of R11's
hand-off models).

.. table:: Clock tree path of the ``amo_top`` Liberty models, run R11

   ==============  ==================  ==================  ==================
   Clock           SS                  TT                  FF
   ==============  ==================  ==================  ==================
   ``core_clk``    378.9 to 520.5 ps   288.7 to 389.6 ps   238.3 to 325.9 ps
   ``cfg_clk``     452.2 to 485.0 ps   335.6 to 359.1 ps   269.5 to 287.8 ps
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
below for run R11, timed as the ECO check times it, on each level's final
database and SPEF with the slice as its Liberty models at the top. The first
two columns are functional mode.

.. table:: Slack from the inputs at their edges, run R11

   ==================  ===========  ===========  =================  ================
   Inputs              Setup, SS    Hold, FF     Shift setup, SS    Shift hold, FF
   ==================  ===========  ===========  =================  ================
   requests            +83.9 ps     +15.3 ps     +7,383.9 ps        +15.3 ps
   responses           +88.3 ps     +28.4 ps     +7,388.3 ps        +28.4 ps
   AXI4-Lite           +477.1 ps    +10.9 ps     +7,277.1 ps        +10.9 ps
   test inputs         +32.8 ps     +16.6 ps     +7,332.8 ps        +16.6 ps
   resets              +35.6 ps     +16.0 ps     +7,335.6 ps        +16.0 ps
   slice data inputs   +250.2 ps    +16.9 ps     +7,500.2 ps        +16.9 ps
   ==================  ===========  ===========  =================  ================

Every interface meets setup and hold at these edges in both modes, so the ECO
check of both levels passes in run R11. The margins of the east slices' scan
inputs are given in section 2. The least setup slack is that of the test
inputs, on ``scan_in[3]`` into ``u_slice0/scan_in[3]``, a west slice's scan
input. The path runs through the slice model's setup arc at 300 ps, which
reads 40 to 56 ps more than the flat analysis (section 2). The ECO check finds
no pin over its slew limit at either corner in either mode, and the least
margin is 14.1 ps, at the slice pin ``u_slice2/sreq0_slot[5]`` at SS. Hold
passes at FF, by +9.0 ps. Hold is the same in both modes, because the minimum
delays and the early edges are.

The sign-off of both levels keeps the BUFx2 driving cell at both edges,
because its constraint check requires a driving cell at min and max and
OpenSTA ignores an input transition on a port that has one. Sign-off 1.6d
fails its driver check in both modes (``no set_driving_cell for both
edges, min and max``) when the edges take the driving cell's place at max.
The ECO check of each level, which runs in both modes at SS and FF on the
final layout, stands in for it at the edges. At the BUFx2 edge the top's
sign-off of run R11 passes setup and hold in both modes at every corner, with
the worst figures given in section 2, and finds no pin over its slew limit.
The slice's sign-off reads +27.0 ps of setup at SS and +0.3 ps of hold at
FF, the figures of its ECO check, because its worst paths lie inside the
slice. The top's sign-off and ECO check hold every slice pin to the models'
300 ps limit, and the flat timing check measures the edge there (section 2).
A chip that drives the block must keep every input within the edge of its
interface.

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
M9 straps: 78 sites for each rail, whose positions are given in the block's
sign-off configuration, and the chip must connect every site. The static
IR-drop budget of each rail is 3% of the supply, split into 2.5% at the top
and 0.5% in each slice, because the two drops add. The drops that sign-off
of run R11 read are listed below.

.. table:: Static IR drop, run R11

   ==============  ==========  ==========  =========================================
   Level           ``VDD``     ``VSS``     Worst at
   ==============  ==========  ==========  =========================================
   ``amo_top``     1.344%      1.168%      the register files of ``u_rob1`` and
                                           ``u_rob0``
   ``amo_slice``   0.418%      0.448%      the clock rib buffer ``clock_rib_buffer_5``
   sum             1.762%      1.616%
   ==============  ==========  ==========  =========================================

The top meets its share of 2.5%, the slice meets its share of 0.5% and the
sum meets 3% on both rails. The chip's own drop up to the bump is outside
this budget. The macro currents behind these figures are taken as 3 mW for
each fakeram_256x64 and 2 mW for each fakeregfile_128x64.

The standard-cell power of the block in run R11, from the power report, is
20.28 mW over the sustained workload and 1.73 mW in idle with the clocks
running (8.5%, against the limit of 15%). A slice takes 3.99 mW and 0.28 mW
(7.0%), and the top's own cells 4.31 mW and 0.61 mW (14.1%). Of the
block's 25,687 flip-flops 98.6% sit behind clock gates, against at least
90%.

8. Reserved routing tracks
==========================

One M6 track in four over each slice is reserved for the NIC's own routing,
as a band of 8 tracks in every 32. At the 64 nm M6 pitch a band is 0.512 um
wide in every 2.048 um, counted from the first M6 track of the slice. The
block draws no signal wire on these tracks, and the rule report shows it.
Both abstracts leave the bands open on M6. The slice's abstract of run R11
leaves its 70 bands open, and the top's abstract leaves 280 of them open
over its four slices. Tracks over the west strip and the channels are not
reserved. A wire of the NIC in a band crosses the slice's own M6 supply
straps nowhere, since those lie between the bands.

9. Rule report
==============

``rule_report.txt`` gives, for each level's routed database, the share of the
clock trunk on its assigned layers (M5 and M6 in a slice, M6 and M7 at the
top), the padding of every flip-flop and every cell with five or more signal
pins, the signal wires on the reserved M6 tracks, and the double spacing of
the trunk, measured from each drawn trunk shape to the nearest shape of
another net on its layer. In run R11 the trunk share was 96.8% in the slice
and 97.4% at the top, against 95%, so both levels meet the rule. Of the top's
1,680.7 um of trunk, 43.2 um lie on M2 to M5. The padding, the reserved
tracks and the double spacing pass at both levels. Both levels route their
trunk alone before the other nets and hold it while they are routed.

10. Test
========

In functional mode ``test_mode`` and ``scan_en`` must be held at 0, and the
block treats them as static. In scan shift both are 1, both clock ports carry
the 100 MHz scan clock, and every clock gate is open through its test
enable. The SRAMs are held idle while ``test_mode`` is 1, so shift never
writes the bitmap. The block has 28 scan chains, listed below. No chain mixes
the two clocks.

.. table:: Scan chains

   ==========  =================================  ============  ======================
   Chains      Flip-flops                         Clock         Polarity
   ==========  =================================  ============  ======================
   0 to 23     1,003 or 1,004, six in each slice  ``core_clk``  every second inverting
   24          137, the top's                     ``cfg_clk``   inverting
   25 and 26   489 each, the top's                ``core_clk``  inverting
   27          488, the top's                     ``core_clk``  not inverting
   ==========  =================================  ============  ======================

Chain k shifts from ``scan_in[k]`` to ``scan_out[k]``. The top's 1,466
``core_clk`` flip-flops are cut by height into three chains of equal count,
chain 27 the southmost. The scan flip-flops have only an inverted output, so
a chain with an odd number of inversions gives each bit out complemented. The
scan shift check shifts through every chain in a simulation of the final
netlists. In run R11 it passed on all 28 chains with the lengths and
polarities above. Only functional mode and scan shift are timed. No capture
mode is constrained and no ATPG was run.

11. Estimates
=============

The SRAM macros have only typical-corner models, so their own delays are
derated by 10% each way instead of 5%, and every timing figure of a path
through an SRAM is an estimate at SS and FF. Their power is taken from the
fixed currents of section 7, not from activity. The block's timing was
checked by sign-off with the slices as abstract views at the top and flat by
the project's own run, whose merged SPEF counts the pin capacitance at a
slice edge from both sides and has no coupling across the edge.
