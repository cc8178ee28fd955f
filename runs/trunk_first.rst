=====================================================
Slice trunk routed first and held (S20 to S26, R5)
=====================================================

1. Cause
========

Release 1.1 (run R4) left the slice trunk at 94.4% of 724.2 um on M5 and
M6, 237 pins at 0.170 um each off those layers. The record of the redesign
put most of that on other nets holding a rib's planned M5 track. The trials
below were run on R4's own global route database (5_1_grt.odb of commit
ef4cd13) with every other signal net taken out, so that the trunk was
routed alone, and the figures are those of the rule report
(scripts/check_rules.tcl) on the result.

Routed alone, with R4's guides and no other net on the die, the trunk gave
94.6% of 716.4 um (M2 6.6, M3 11.2, M4 20.7 um), 0.162 um a pin (S20). Other
nets therefore cost R4 only about 0.008 um a pin. The rest came from the
router itself:

- Track assignment put long stretches of a rib on a neighbouring M5 track,
  three tracks from the one over the gates' via stacks, and joined each gate
  there with a 0.144 um jog on M4 (94 such jogs, 13.6 um in all). Rib 3, for
  example, ran on x = 31.116 um up to 54.6 um and on 31.260 um above it.
- Gates in neighbouring rows, two rows apart, were joined by M3 under the
  pin bars rather than through the rib.
- Each rib driver on the spine row reaches its rib by M2 to M4, 1 to 3 um a
  driver, where the two halves of a split rib and the spine's via stacks
  meet in one row.

So no reservation against other nets could reach 95.5%. The rib's M5 track
itself had to be fixed before the trunk was routed.

2. Attempts
===========

Every attempt is the trunk alone on R4's global route database, detailed
routed at 8 threads (4 threads gave the same result for S25).

.. table:: Trunk routed alone, rule report figures

   =====  ==========================================================  ========================================
   Run    Change                                                      Trunk on M5 and M6
   =====  ==========================================================  ========================================
   S20    R4's guides, nothing added                                  94.6% of 716.4 um, 0.162 um a pin
   S21    one wide M5 blockage on each side of each rib, 2 um wide    17.7% of 814.9 um, ribs fell to M3
   S22    the same as strips one track wide, reaching 2 um            91.0% of 731.9 um, 0.278 um a pin
   S23    strips kept 1.5 um clear of the driver row                  93.0% of 723.5 um, 0.215 um a pin
   S24    global route of the trunk alone with the strips in place    95.3% of 726.0 um, 0.143 um a pin
   S25    as S24, no layer adjustment in that global route            95.4% of 716.5 um, 0.140 um a pin
   S26    as S25, M3 strips under the pin bars in gaps below 1.5 um   95.56% of 717.1 um, 0.134 um a pin
          and towards the driver
   =====  ==========================================================  ========================================

A wide blockage beside the open track brought the wide-metal spacing onto
it, so in S21 no rib could use its track and the router took M3 for whole
ribs. Strips one track wide leave the track usable. In S22 they crossed the
spine row and cut the drivers off from their ribs and from the spine. In S23
the guides of R4's global route, made with every net present, still led
some ribs off their track, which a global route of the trunk alone with the
strips in place corrects (S24, S25). S26 adds M3 strips under the pin bars
between gates less than 1.5 um apart and between the last gate and the
driver row. Strips reaching 3 um, or kept only 0.8 um clear of the driver
row, sent one rib to M3 for its whole length (86.5% and 87.3%). M3 and M4
strips over every gap of every rib (14,739 strips) took 29 minutes and gave
85.7%.

S26 is the predicted share: 1 - p c / L with p = 237 pins, c = 0.134 um and
L = 717.1 um. It is above 95.5%, so the full route was started.

3. Hold
=======

The detailed router moves wires that it routed in the same run, fixed wires
among them. The trunk is therefore held as special wiring, which the router
reads as obstacles and never routes. Five things of the router shaped how:

- It stops (signal 11 in its access-point writer) when a special net has
  instance pins, so the trunk's instance pins are let go for the time of
  the hold. It also stops on a port without a net, so the clock port stays
  on its net, which the router accepts on a special net.
- It reads a special net's ordinary wiring as well, so the trunk's own
  wiring is detached for the hold and attached again afterwards.
- Against a pin with no net it counts the M1 ends of the via stacks as
  shorts and too small areas that it cannot mend, so the special wiring
  leaves out M1 and the cuts onto it (each such via keeps its M2 box). The
  pins themselves keep other nets off those places.
- It keeps a net's rule spacing only while it routes that net. With the
  trunk's own shapes as the special wiring, the rest was routed at single
  spacing beside it, and the rule report found 24 of 576 trunk shapes below
  double spacing (0.024 um on M5, 0.032 um on M6). The copies on M5 and M6
  are therefore widened by the layer's spacing, and all copies sit on one
  net of their own, so that the widened shapes of two trunk nets do not
  count against each other.
- It keeps its view of the design from one run to the next in a session.
  With the trunk routed first in the same session, the held trunk's old M1
  shapes stayed in that view and left 57 such violations that no iteration
  mended (61 were left when that run was stopped). The trunk is therefore
  routed in a session of its own.

The stage has three files, with flow/lib/trunk_hold.tcl:

1. flow/amo_slice/trunk_first.tcl runs on the global route database
   (5_1_grt.odb) in a session of its own, called by ``make slice-route``.
   Every signal net but the trunk lets go of its instance pins and guides,
   the fence strips are placed, the trunk is globally routed alone, its
   guides are kept to M5 and M6, M3 is blocked over the gates' outlines as
   before, and the trunk is detailed routed alone. The strips and blockages
   are removed, the other nets get their pins and guides back, and the
   database is written back. The log gives the predicted share (FLW-1234).
2. flow/amo_slice/trunk_held.tcl, before detailed routing, holds the trunk,
   and the flow's detailed routing routes the rest.
3. flow/amo_slice/trunk_release.tcl, after detailed routing, puts back the
   trunk's pins and wiring.

The slice ECO holds the trunk in the same way while it routes its changes.
Cells and placement are those of R4: the first legalization rebuilt to the
same database (3_5_place_dp.odb, md5 6b9424fb) with the folded gate test in
trunk_place.tcl, and the leaf nets handed to the tree builder are the same
192 nets with the folded gate and buffer tests in clock_pre.tcl.
