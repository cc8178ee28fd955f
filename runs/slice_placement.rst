=====================================
Slice placement and the window depth
=====================================

1. First placement at 16 entries (S1)
=====================================

The first full synthesis of ``amo_slice`` at the planned ``WINDOW_DEPTH`` of 16
gave 39,181 cells in the flow's mapping (29,098 in a Yosys run with ABC),
against the estimate of 24,000. At 48% utilization the outline grew to
125.9 um square instead of 115 um. Placement met timing with margin:

.. code-block:: text

   worst slack max 74.7
   worst slack min 9.9
   tns max 0.0

The worst setup paths started at the lane-0 FIFO head register, ran through
the window's bank and address compare, the hit reduction and the allocation
select, and ended at a slot register, about 17 levels and 1,112 ps. The SRAM
read into MOD was not critical (440 ps).

2. Window depth set to 10 (S2)
==============================

The depth is the size lever of the specification, 8 to 24 accepted at the
same rate. The bench was run at depths 8, 10 and 12. At 8 the sustained rate
held at 2.0 requests per cycle, but ``test=latency`` failed at 21 to 22 cycles
against the limit of 20, because each entry holds its completions for about
10 cycles. At 10 and 12 every run passed (10 also with seeds 2 to 7), so the
depth was set to 10, the nearest to 24,000 cells of the depths that keep the
latency.

.. table:: Slice size by window depth

   =====  ============  =============  ==============  ==================
   Depth  Yosys cells   Flow cells     Placed cells    Bench
   =====  ============  =============  ==============  ==================
   8      19,254        --             --              ``test=latency`` fails
   10     --            25,194         24,134          all pass
   12     24,080        --             --              all pass
   16     29,098        39,181         33,392          all pass
   =====  ============  =============  ==============  ==================

Placed cells exclude taps and macros. S2 placed at 48.3% of a 12,640 um2
core, met +108.5 ps at SS and +10.0 ps hold at FF, and its trial global route
had no overflow (M2 32.2%, M3 32.3%, M4 15.7%, M5 8.5%, M6 1.2% usage).
The worst setup endpoint moved to the lane-1 FIFO read pointer.

.. image:: amo_slice_placed.png

3. Not run
==========

Clock tree, routing, DRC, LVS and sign-off of the slice were not run in
these passes. The SRAM model is typical-only, so every figure is an estimate.
