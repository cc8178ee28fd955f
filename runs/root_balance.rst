=====================================
Top root balance (release 1.4)
=====================================

1. Cause
========

After the tree is built, the top's clock stage delays each clock's root so
that the top's flip-flops arrive 25 ps under the latest slice flip-flop that
the slow slice view gives. Up to release 1.3 the delay was a chain of whole
BUFx12 stages, (target - mean arrival) / 24 ps rounded. In release 1.2 the
quotient sat on the half stage, and a 0.06 ps change in the slice view's
latency took one buffer out and raised the block skew at SS from 44.9 to
66.7 ps (runs/block_skew.rst). The residual of the rule was up to half a
stage either way: in R7 core_clk came out 10.7 ps late.

2. Rule
=======

The chain now takes the rounded count of whole BUFx12 stages, and its last
two stages are then sized in the session, the last one first, each to the
buffer (BUFx4f to BUFx24, LVT or RVT) that brings the mean register arrival,
measured on the placed tree with placement parasitics, nearest to the target.
Trials swap the master of the chain's own cells, so no cell or net is added
or left behind. A trial of the clock stage on R7's placement moved the target
by a few steps:

.. table:: core_clk at the root, trial on R7's placement, SS

   ============  ===================================  ==================================
   Target step   Whole stages (release 1.3)           Sized stages
   ============  ===================================  ==================================
   0             3 stages, 419.9 ps (-10.7 ps)        3 stages, 409.28 ps (-0.05 ps)
   +0.06 ps      419.89 ps                            409.28 ps
   -0.06 ps      419.89 ps                            409.28 ps
   -0.5 ps       2 stages, 396.29 ps (+12.4 ps)       2 stages, 408.32 ps (+0.4 ps)
   +12 ps        419.89 ps                            421.01 ps
   ============  ===================================  ==================================

The target was 409.23 ps. No residual of the sized chain exceeded 0.8 ps,
and a step of -0.5 ps that removes a stage moved the registers by 1 ps, not
by 23.6 ps. cfg_clk reached 409.18 ps with ten BUFx12, which no size
improved. The stage took 2 min 42 s instead of 1 min 15 s (20 trials a
clock).

3. Release figures
==================

In run R8 (commit e6fbcf4) the clock stage logged the lines below. core_clk
needed 37.0 ps after its gate branches, so it took two stages, and cfg_clk
took ten.

.. code-block:: text

   [INFO FLW-1087] clock: core_clk root from 372.63 ps, 2 stages ending in BUFx10_ASAP7_75t_L,
     BUFx6f_ASAP7_75t_L, target 409.67 ps, achieved 409.61 ps, residual +0.06 ps
   [INFO FLW-1087] clock: cfg_clk root from 171.38 ps, 10 stages ending in BUFx8_ASAP7_75t_L,
     BUFx8_ASAP7_75t_L, target 409.67 ps, achieved 409.50 ps, residual +0.17 ps

Both roots ended in LVT cells. The skew over the block's flip-flops and
over the top's own, from the flat run, is listed below.

.. table:: Skew, flat run R8, functional mode

   ==========  ======  ==================  ==================
   Clock       Corner  Block skew          Top's own skew
   ==========  ======  ==================  ==================
   core_clk    SS      67.2 ps             52.5 ps
   core_clk    FF      46.4 ps             37.4 ps
   cfg_clk     SS      20.8 ps             20.8 ps
   cfg_clk     FF      11.9 ps             11.9 ps
   ==========  ======  ==================  ==================

The block skew at SS is 19.6 ps above R7's 47.6 ps. R7's root came out
10.7 ps late of its target, which placed the top's flip-flops nearer the
slices' latest, and the top's own spread grew from 44.1 to 52.5 ps. The
skew now follows the rule's target rather than the rounding. The RVT cells
in the list scale otherwise than the tree's LVT cells across corners, so a
root that ends in one is balanced at SS only.
