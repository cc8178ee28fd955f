=====================================
Slice input edges (release 1.3)
=====================================

1. Cause
========

The slice Liberty views of release 1.2 carried no transition limit on their
input pins, so neither the top's repair nor its sign-off saw the edge at a
slice input. An STA session on each final top database (routed SPEF,
functional constraints, the slice views of the same build) read the edges
at the 252 slice input pins below. R5 is the build whose views carried a
320 ps limit, R6 the release 1.2 build without it.

.. table:: Worst edge at a slice input pin, final top databases

   =====  ======  =======  ================================  =============  ===========================
   Run    Corner  Edge ps  Pin                               Pins over 320  Driver
   =====  ======  =======  ================================  =============  ===========================
   R5     SS      396.1    ``u_slice2/scan_in[3]``           3              port buffer ``input405``
   R5     FF      308.3    ``u_slice2/scan_in[3]``           0              port buffer ``input405``
   R6     SS      506.5    ``u_slice1/ctl_window_len[1]``    21             ``u_cfg`` INVx4, 4 slices
   R6     FF      439.2    ``u_slice1/ctl_window_len[1]``    13             ``u_cfg`` INVx4, 4 slices
   =====  ======  =======  ================================  =============  ===========================

The scan mode gives the same figures. Every pin over the limit is on a long
net that runs up a vertical channel. In R5, ``scan_in[15]`` enters at the
south edge of the die, its BUFx2 port buffer stands beside the pin at
(142.9, 1.6) um, and the net runs 113 um up the channel on M3 before it
turns west on M4 to the slice pin at (118.4, 114.4) um:

.. code-block:: text

   - net404 ( input405 Y ) ( u_slice2 scan_in[3] ) + USE SIGNAL
     ...
     NEW M4 ( 118380 114732 ) ( 141129 * )
     NEW M3 ( 141129 1575 ) ( * 114732 )

Global routing already gave it that M3 guide, from y 1.1 to 115.1 um. The
extraction puts 4,157 ohm and 30.4 fF on the net, 3,541 ohm of it in the one
M3 segment, with nearly all the capacitance behind that resistance (a pi
model of C2 1.5 fF, R 3.7 kohm, C1 29.6 fF). The placement estimate and the
global-route parasitics spread the same wire as C2 8.2 fF, R 4.0 kohm, C1
14.8 fF, and read the edge at the pin 35 to 60% low:

.. table:: Edge at ``u_slice2/scan_in[3]`` at SS by stage, R5

   ==========================  ===========================  ========
   Stage                       Parasitics                   Edge ps
   ==========================  ===========================  ========
   5_1_grt                     placement estimate           245.7
   5_1_grt                     global route                 247.4
   6_final                     extracted                    396.1
   ==========================  ===========================  ========

The repair after placement and the one after global routing aim at 256 ps
(a 20% slew margin), and the ECO repairs slew on placement estimates, so no
stage saw a violation on these nets. In R6, without the limit, the u_cfg
nets ``window_len[1]``, ``window_len[0]`` and ``clear_request``, which reach
all four slices over 222 to 308 um, were left unbuffered as well.

2. Fix
======

The budget is 300 ps, written once in constraints/input_edge.tcl. It leaves
20 ps under the kit's 320 ps limit for the wire from a slice pin to its first
cell, where an edge of 300 ps at the pin reached 300.7 ps (a hold buffer on a
port net). The slice views carry it as max_transition on every input pin,
and their setup arcs are taken at that edge. The top views carry a 300 ps
limit of their own, with setup arcs at that edge.

The slice constraints assume the budget at their data inputs with
set_input_transition -max in both modes, and keep the BUFx2 driving cell for
the early analysis. Sign-off requires a driving cell at both min and max
('no set_driving_cell for both edges, min and max'), and OpenSTA ignores
set_input_transition on a port that has one, so the budget is applied only
where ``::input_edge_timing`` is set. The slice's ECO check sets it in both
modes and at both corners, and stands in for sign-off there. On R6's slice it
passes at the budget with setup +34.5 ps, hold +9.8 ps and the worst slew
300.7 ps against 320 ps, and the input paths keep 299.7 ps of setup slack
(395.2 ps at the BUFx2 edge). The case tests/cases/eco/slice_edge_over.sdc
doubles the edge and fails eco_slew, as it must.

At the top, no wire is left longer than 90 um (TOP_MAX_WIRE_LENGTH). In R5 a
BUFx2 gave 265 ps at SS through 102 um of routed M3 and 396 ps through
137 um. flow/amo_top/resize_post.tcl runs repair_design -max_wire_length
after the placement repair, which put 116 buffers on 112 nets in trial P1
(R6's floorplan and global placement, rebuilt from the resize stage).

.. table:: Worst edge at a slice input pin, R6 against trial P1

   ======  ======  =========  =========
   Mode    Corner  R6 ps      P1 ps
   ======  ======  =========  =========
   func    SS      506.5      248.9
   func    FF      439.2      114.8
   shift   SS      506.5      248.9
   shift   FF      439.2      114.8
   ======  ======  =========  =========

P1's top passed its ECO check in both modes against the 300 ps view limit,
with setup +34.0 ps and hold +7.9 ps. Its worst setup path is a port path,
``rsp0_ready`` into the u_cfg event gate, through two of the new buffers.

3. Top trunk
============

P1's trunk share fell to 95.0% of 1,307.8 um, just under the rule:

.. code-block:: text

   CHECK rules/amo_top/trunk_layers: FAIL 95.0% of 1307.8 um on 40 nets (M1 0.0, M2 14.0,
     M3 19.0, M4 12.3, M5 20.7, M6 911.9, M7 330.0 um) (at least 95.0% on M6 and M7)
   trunk pins: 147, 0.449 um off the trunk layers a pin

The top's trunk is built by the tree builder, and its length off M6 and M7
is spread over its 147 pins rather than lost in one detour. Its horizontal
runs on M6 drop to M4 for about 0.5 um under each column of via stacks of
the M7 supply straps, every 5.376 um along the channel (in R6, ten such
hops on ``core_clock_entry_net`` alone). The top's trunk is therefore routed
alone first and held while the rest is routed, as the slice's is. Two ways
of routing it alone were tried on the whole top rebuilt from synthesis with
the repeaters, on the 44 trunk nets of both clocks (which include the two
SRAM clock nets that the rule report leaves out):

.. table:: Top trunk routed alone, share on M6 and M7 of the 44 nets

   =====  ==================================================  ==============  ==========
   Run    Guides                                              Share           Cost a pin
   =====  ==================================================  ==============  ==========
   P4     none, routed with the rest (the former flow)        94.5%           --
   T12    a global route of the trunk alone, lifted to M6/M7  93.4%           0.557 um
   T13    the full global route, lifted to M6/M7              95.6%           0.375 um
   =====  ==================================================  ==============  ==========

A global route of the trunk alone took one net (``clknet_2_0_0_core_clk``)
along 21.8 um of M4 in the channel, where the full route had kept it on M6.
flow/amo_top/trunk_first.tcl therefore routes the trunk on the full
route's guides, which the rule script lifts to M6 and M7, in a session of
its own. trunk_held.tcl holds it as special wiring, widened on M6 and M7 by
the spacing, while the rest is routed, and the top's ECO holds it too. The
whole top built so (P5) routed with 0 violations and kept the trunk's share
through detailed routing (95.58% on the 44 nets before and after):

.. code-block:: text

   [INFO FLW-1234] trunk first: 95.58% of 1313.9 um on M6/M7, 155 pins at 0.375 um off them a pin
   CHECK rules/amo_top/trunk_layers: PASS 96.0% of 1300.9 um on 40 nets (M1 0.0, M2 10.9,
     M3 17.6, M4 7.1, M5 16.0, M6 918.3, M7 331.0 um) (at least 95.0% on M6 and M7)
   CHECK rules/amo_top/trunk_spacing: PASS 0 of 862 trunk shapes below double spacing
   CHECK eco_setup: PASS func slow: setup 27.1 ps (at least 0)
   CHECK eco_hold: PASS func fast: hold 8.0 ps (at least 0)

4. Release build
================

Release build R7 (commit 9acdb72, runs/release_1_3.rst) gave the same top
as P5, cell for cell. The worst edge at a slice input, in the top's view of
the slice pins and in the flat check at the first slice cell, is listed
below, against R6.

.. table:: Worst edge at a slice input pin, R6 against R7

   ======  ======  =======  =======  ============  ================================
   Mode    Corner  R6 ps    R7 ps    R7 flat ps    R7 pin
   ======  ======  =======  =======  ============  ================================
   func    SS      506.5    260.4    260.5         ``u_slice2/sreq1_addr[6]``
   func    FF      439.2    119.8    120.0         ``u_slice2/sreq1_addr[6]``
   shift   SS      506.5    260.4    260.5         ``u_slice2/sreq1_addr[6]``
   shift   FF      439.2    119.8    120.0         ``u_slice2/sreq1_addr[6]``
   ======  ======  =======  =======  ============  ================================

The worst pin is now a request address driven by a u_dispatch INVx1 over
66 um, under the 90 um rule. The slice's placement and clock tree databases
(3_place.odb, 4_cts.odb) have the same md5 sums as R6, since the flow reads
the slice constraints without the budget branch, and the slice's final
database is the same as R6's. The top's setup at SS fell from +50.9 to
+27.1 ps: its worst path, from ``rsp0_ready`` into the u_cfg event gate,
now passes a repair buffer and a wire repeater (``u_cfg/load_slew1142``,
``u_cfg/wire1141``), 22 ps more than R6's single port buffer.

5. Not checked
==============

The edges were read at the slow and fast corners only. The slice's sign-off
times its inputs at the BUFx2 edge, since it requires a driving cell at
both min and max; the ECO check stands in for it at the budget. The flow
builds the slice at the BUFx2 edge too, and its input paths keep 299.7 ps
of setup slack at the budget. The 90 um rule was not tried at other
lengths. The top's own inputs were not timed at the 300 ps edge that its
models allow, so the chip must hold that limit against models whose setup
arcs, not the top's sign-off, cover it.
