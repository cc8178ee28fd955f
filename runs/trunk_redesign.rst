=================================================
Slice trunk redesign, spine and ribs (S9 to S19)
=================================================

1. Budget
=========

Release 1.0 (run R3) gave 91.5% of 1,118.0 um of slice trunk on M5 and M6,
with 94.8 um below M5 (M2 12.7, M3 36.5, M4 45.6 um), and 93.6% of
1,388.1 um of top trunk on M6 and M7, with 88.3 um off those layers. At 95%
a trunk of length L may have 0.05 L off its layers: 55.9 um in the slice and
69.4 um at the top. The slice tree had about 280 trunk pins, about 60 of them
on buffers, 32 of those delay buffers. At the smallest cost of a pin's via
stack, 0.12 um at a gate's M2 bar and 0.16 um at an M1 pin (the minimum metal
areas of M2 to M4), those pins alone take about 40 um, and the joins between
gates in neighbouring rows took the rest. No routing setting on that tree
could reach 95%.

The share of an attempt is therefore predicted as 1 - p c / L, with p the
trunk pins, c the cost of a pin and L the trunk length. The rule report now
prints p and the measured cost a pin.

2. Attempts
===========

Every attempt below was run on the placement of R3 (global placement and
resizing of the release build), from the first legalization on, at 8
threads. The clock tree figures are the slice clock report at the tree stage
on placement estimates. The full route of the slice takes about 10 minutes,
so each idea was judged at the tree stage and then on a full route of the
slice.

.. table:: Attempts on the slice trunk

   =====  ==========================================  ====================================  ===========================
   Run    Change                                      Tree stage (SS)                       Trunk share, routed
   =====  ==========================================  ====================================  ===========================
   S9     spine and ribs, gates where the placer      skew 210.2 ps, insertion 194.1 to     not routed
          put them                                    404.3 ps
   S10    gates at the centre of their registers      branches 215.4 to 398.2 ps,           not routed
                                                      balance needs 827 buffers
   S11    gates over 32 registers made ICGx5          the four write gates still 344 to     not routed
                                                      367 ps against 260 to 313 ps
   S12    gates over 24 registers cloned, over 16     skew 30.2 ps, insertion 291.9 ps,     91.0% of 757.4 um,
          ICGx2, balance window 25 ps (43 buffers)    tree slew 105.8 ps at a far gate      221 pins, 0.309 um a pin
   S13    ribs split at the spine (82 buffers), M3    skew 44.6 ps, insertion 306.9 ps      not finished (see below)
          blocked between the gates of a rib
   S14    M3 blocked over each gate's clock pin       as S13                                95.0% of 772.2 um,
          bar, inside the gate                                                              237 pins, 0.164 um a pin
   S15    as S14, blockage across the whole pin       as S13                                94.8% of 775.5 um,
                                                                                            237 pins, 0.169 um a pin
   S16    as S15, rib drivers in the rows next to     78 buffers                            94.6% of 775.0 um,
          the spine                                                                         237 pins, 0.175 um a pin
   S17    as S14, ribs whole up to 40 um a half,      170 buffers                           93.5% of 691.1 um,
          clones of at most 32                                                              216 pins, 0.207 um a pin
   =====  ==========================================  ====================================  ===========================

S9 kept each gate where global placement had put it, which ignores the
clock net, so many gates stood far from their registers and the leaf trees
were long. S10 placed each gate at the centre of its registers first. The
branches then spread from 215.4 ps (the edge branch) to 398.2 ps (the four
write gates of the sub-banks, 210 registers each behind a three-level
tree), and balancing every branch to the latest took 827 buffers, about
7% of the slice's cell area. A stronger write gate (S11) took its branch
only 30 ps earlier.

S12 cloned every gate with more than 24 registers, by location and on the
same enable, so that every gate drives its registers directly. The write
gates became nine clones each and the age gate four, 37 clones in all. The
branches then spread from 219.9 to 313.4 ps, and with a window of 25 ps only
43 buffers were needed. The skew was 30.2 ps at SS, 24.0 ps at TT and
24.9 ps at FF, and the register clock pins saw 42.5 ps of slew at SS. The
full route gave 91.0%, with 62.6 um of M3: the router joined the gates of a
rib along their column on M3 under the rib, for example on net
``clock_rib_4``:

.. code-block:: text

   SEG M3 58077 41157 58077 42003 846
   SEG M3 58077 42003 58077 42543 540
   SEG M3 58077 42543 58077 43083 540

The trunk review (design review, section 3) then showed that an unsplit rib
of 110 um gives too much slew at its far gates (105.8 ps at the tree stage of
S12). S13 split each rib at the spine into two nets with a driver each. M3
blockages between the gates of a rib column stopped the joins, but a bar
across the column also took M3 from the cells below it, and detailed
routing stopped converging (2 to 8 violations after 40 iterations). S14 put
the blockage inside each gate's own outline, above and below the band where
the clock pin's via stack lands, which leaves other cells untouched. The
route ended clean:

.. code-block:: text

   CHECK rules/amo_slice/trunk_layers: FAIL 95.0% of 772.2 um on 21 nets
     (M1 0.0, M2 7.0, M3 19.2, M4 12.7, M5 628.7, M6 104.6 um)
   trunk pins: 237, 0.164 um off the trunk layers a pin

The remaining joins entered a gate's pin through its M1 shapes, which reach
0.13 um beyond the M2 bar, on the M3 track just outside the blockage. S15
widened the blockage to the whole pin, and the router then left the pin on
M2 to the first free M3 track and came back on M4 to the rib, which cost as
much (M3 16.0, M4 16.6 um). S16 moved the two drivers of each rib off the
spine row, each under its own half, which lengthened the spine's own joins
from 4.6 to 9.5 um. S17 kept short ribs whole and cloned gates at 32
registers, 21 fewer pins, but its trunk was 81 um shorter and each pin cost
more, and its branches spread to 330.4 ps, so 170 buffers were needed.

What is left is about 0.16 um a pin, and about 30 um of it lies in jogs of
more than 0.2 um, near the spine where the drivers meet their ribs and where
another net holds a rib's own M5 track. The via stacks alone cost about
0.02 um a pin on M3 and as much on M4. S14 was the best form and went into the
release build. Its prediction, 237 pins at 0.164 um on 772 um, was 95.0%,
with no margin.

3. Release build attempts
=========================

The first release build, R4a (commit 2dc1229), built synthesis, floorplan,
placement and the tree from scratch and stopped in the slice's detailed
routing:

.. code-block:: text

   Failed to find a path between pin u_edge_root_gate/u_icg/CLK and source aps:
   ( 320 4 5 ) (Idx) / ( 57872 16 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net core_clk in worker of
     routeBox ( 55860 0 ) ( 59850 3990 ).

The clock pin lay on the first M6 track alone, at y 0.016 um, where no via
inside the slice can land. The pin was widened over the second track
(commit 9a9be52), and on a copy of R4a's global route with the pin so
widened (S18) detailed routing ended clean, but the trunk came to 91.4% of
711.4 um with 41.7 um of M3. On this placement the router joined the gates
of a rib on M3 tracks over the gate beside the M2 bar, for example on
``clock_rib_10``:

.. code-block:: text

   SEG M3 63657 29781 63657 30699 918
   SEG M3 63081 38748 63081 39303 555

The second build, R4b, was stopped at the slice's detailed routing, and M3
was then blocked over the whole outline of each trunk gate above and below
the via band (commit 7502cff). On the same global route (S19) that gave:

.. code-block:: text

   CHECK rules/amo_slice/trunk_layers: PASS 95.2% of 721.9 um on 20 nets
     (M1 0.0, M2 5.0, M3 7.2, M4 22.6, M5 570.2, M6 116.9 um)
   trunk pins: 235, 0.148 um off the trunk layers a pin

The M3 joins are gone, and most of what is left lies in M4 jogs between a
pin's via stack and the M5 track that the rib takes where another net holds
the planned one.

The release build R4 (runs/release_1_1.rst), with a port buffer added
beside the clock pin, gave 94.4% of 724.2 um with 237 pins at 0.170 um, so
the slice stays 1.3 um short of 95% and its row stays in signoff/pending.
The top, with the slice clock pins on M6 and M3 blocked over its own gates,
gave 95.4% of 1,308.2 um, against 93.6% in R3.
