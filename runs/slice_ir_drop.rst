===================================================
Slice IR drop after the trunk redesign (R3 and R4)
===================================================

1. Result
=========

The static IR drop of the slice, from the ``ir`` check of ``signoff``, rose
from 0.25% in run R3 (release 1.0, commit 7478b4c) to 0.38% in run R4
(release 1.1, commit ef4cd13). The slice's share of the 3% budget is 0.5%
(design review, finding R9), so R4 keeps 0.81 mV of the 3.5 mV allowed.
The worst point moved from an SRAM supply pin to the spine row of the new
clock trunk, where the rib drivers stand side by side.

The figures below were read from the sign-off output of each build: the
``ir`` items, the per-instance voltage and per-resistor current files of
each supply net, and the instance power table of the ``power`` check. The
placement was read from the database that the check solved, in OpenROAD.
Rail segment loads are the instance powers summed over each 5.4 um span of
a row between two M5 strap pairs.

.. table:: Static IR drop, R3 against R4

   ================================  =================================  =================================
   Figure                            R3 (commit 7478b4c)                R4 (commit ef4cd13)
   ================================  =================================  =================================
   worst drop, VDD                   1.72 mV (0.245%)                   2.48 mV (0.355%)
   where                             SRAM ``g_bank[0]``, (9.17, 91.68)  ``clock_rib_buffer_5``,
                                                                        (41.742, 41.04)
   worst drop, VSS                   1.66 mV (0.237%)                   2.69 mV (0.384%)
   where                             ``clkbuf_4_10_0_gated_clk``,       ``clock_rib_buffer_5``,
                                     (29.754, 48.87)                    (41.742, 41.31)
   cell at the worst VSS point       BUFx12 of the tree builder         BUFx16f rib driver, abutting the
                                                                        BUFx16f ``clock_rib_buffer_6``
   worst SRAM pin, VDD               1.72 mV                            1.72 mV
   heaviest rail segment             21.8 uW (31 uA), one BUFx12        45.3 uW (65 uA), BUFx24 and
                                                                        BUFx16f on the spine row
   segment of the worst VSS point    21.8 uW, stacks to M5 carry 21.1   44.8 uW, stacks to M5 carry 39.2
                                     and 24.7 uA                        and 42.6 uA
   VSS rail, stack to worst cell     0.66 to 1.66 mV                    1.08 to 2.69 mV
   instances above 1.72 mV           none                               60 on VSS, 59 on VDD, all on the
                                                                        spine row
   slice power, workload at TT       17.01 mW, clock 1.09 mW            16.91 mW, clock 0.98 mW
   ================================  =================================  =================================

2. Cause
========

The trunk placement puts every rib driver on the spine row, at the median
gate height (the row from y 41.04 to 41.31 um), centred on its rib. The ribs
run midway between M5 strap pairs, which are 5.4 um apart, so that the
trunk keeps its M5 tracks. The drivers therefore stand near the point where
the M1 and M2 rails are farthest from a via stack to M5, about 2.6 um on
either side.
Seven of the nine ribs are split at the spine, and their two drivers abut
there. The row holds 16 rib drivers (7 BUFx12, 8 BUFx16f and 1 BUFx24), the
spine driver and the root gate. In the workload window of the power run
the drivers switch at 1.596e9 transitions per second, 99.7% of the core
clock's rate. With the spine driver they draw 306 uW, about 437 uA, from
the one pair of rails that runs under them from x 8.9 to 96.2 um.

The eight heaviest rail segments of the slice are all on that row, at
22.5 to 45.3 uW each. In R3 the heaviest carried 21.8 uW, a single BUFx12
of the tree builder, and those buffers stood mostly on separate rows. The
worst point lies on the pair ``clock_rib_buffer_5`` and
``clock_rib_buffer_6`` (43.7 uW) in the span from x 38.91 to 44.31 um. Its
east via stack also feeds the spine driver and root gate in the next span,
and carries 42.6 uA, the most of any crossing on the row. About 1.1 to
1.2 mV is lost from the rail at the two stacks down to the M6 straps, which
lie 1.0 to 1.7 um below the row, and 1.6 mV along the rail to the drivers.
The BUFx24 span (45.3 uW) reaches only 2.05 mV, because its larger driver
stands 1.4 um from a stack.

The other changes of the redesign are not the cause. The port buffer by
the clock pin sees 0.70 mV, the 37 gate clones at most 0.35 mV and the 83
leaf balance buffers at most 0.75 mV. Run R4c (commit 7502cff), built
without the port buffer, gave the same 2.69 mV at ``clock_rib_buffer_5``.
The slice draws less power than in R3, so the rise comes from where the
clock current is drawn, not from how much.

3. Fix
======

None was made, since the slice stays within its share. The drop could be
cut by moving each driver next to a via stack, or by putting the two
drivers of a split rib on different rails. The first adds a jog below M5
of one to two um for each of the 16 drivers. The second was tried as run
S16, with the drivers in the rows next to the spine, and cost trunk share.
Note that the spine row shares its VSS rail with the row above and its VDD
rail with the row below, so a driver would have to stand two rows from the
spine to relieve both rails. Both would cost trunk share, which stands
close to its limit (runs/trunk_first.rst), so neither was made. Extra
connections from M2 to M5 on the spine row were not studied.

4. Report lines
===============

The ``ir`` items of R3:

.. code-block:: text

   drop/VDD: pass 0.24529 % (at most 0.5), 1.72 mV at g_bank[0].u_rmw/u_sram/u_macro (9.17, 91.68)
   drop/VSS: pass 0.23671 % (at most 0.5), 1.66 mV at clkbuf_4_10_0_gated_clk (29.754, 48.87)

The ``ir`` items of R4, and the solver's VSS summary:

.. code-block:: text

   drop/VDD: pass 0.35457 % (at most 0.5), 2.48 mV at clock_rib_buffer_5 (41.742, 41.04)
   drop/VSS: pass 0.38386 % (at most 0.5), 2.69 mV at clock_rib_buffer_5 (41.742, 41.31)
   Worstcase IR drop: 2.69e-03 V
   Percentage drop  : 0.38 %

The VSS voltages of R4 along the spine row, from the via stack at x 38.91 um
through the driver pair:

.. code-block:: text

   38.6910 1.078 mV u_window/g_entry[1].filled_q[1]$_SDFF_PN0_
   39.9330 1.953 mV FILLER_149_724
   40.5540 2.511 mV clock_rib_buffer_6
   41.7420 2.687 mV clock_rib_buffer_5
   43.0650 1.937 mV u_window/g_entry[1].filled_q[4]$_SDFF_PP0_
   44.3340 1.193 mV FILLER_149_803

5. Not checked
==============

- No change was tried. No power grid analysis was run outside ``signoff``,
  so no figure for a moved driver or an extra via stack exists.
- The check is static. The drop when every rib driver switches on the same
  edge was not analysed.
- The top's IR drop and the sum of the two levels were not reexamined.
- The SRAM power comes from the typical-only models and the configured
  macro power, so every figure here is an estimate.
