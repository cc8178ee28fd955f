=============
Top placement
=============

1. First placement (T1)
=======================

The top was placed with the views of the 16-entry slice (S1), so its die was
291.1 x 265.7 um with channels of 11.8 and 12.0 um and a west strip of
25.3 um. Its own logic came to 10,628 cells after synthesis, under the
estimate of 12,000 to 18,000, and nothing was added. One endpoint missed:

.. code-block:: text

   TIMING func  slow max   worst     -7.6 ps  total       -7.6 ps  failing 1

The path starts at the ingress input register and runs through the segment
subtraction, the range check, the hash and the slice select into a credit
counter of the dispatch, about 870 ps of logic. Hold repair had put two
HB4 delay cells on a segment that this path shares with the fast credit
return from the slices.

2. Placement with the 10-entry slice (T2)
=========================================

With the S2 slice views the die shrank to 268.8 x 243.5 um (aspect 1.10),
channels 11.9 um. The shorter wires from the strip to the east slices closed
the miss:

.. code-block:: text

   TIMING func  slow max   worst     16.0 ps  total        0.0 ps  failing 0
   TIMING func  fast min   worst      8.0 ps  total        0.0 ps  failing 0
   TIMING shift slow max   worst   7363.0 ps  total        0.0 ps  failing 0
   TIMING shift fast min   worst     12.1 ps  total        0.0 ps  failing 0

The trial global route needed extra iterations and ended with no overflow
(M2 20.6%, M3 20.9%, M4 14.9%, M6 8.2%, M7 1.0%). The channel's west mouth is
the hottest spot. 12,160 standard cells are placed at the top, besides taps.

.. image:: amo_top_placed.png

3. Open points
==============

Timing-driven global placement stops with RSZ-2008 on the die-wide
``test_mode`` and scan nets, so the top is placed without it. The east
channel registers are held on channel sites during global placement, because
an exclusive fence failed legalization (DPL-0036). The slice views come from
the placed slice with ideal clocks, so the slice boundary timing is an
estimate.
