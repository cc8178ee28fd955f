==========================
Release 1.7 build (R11)
==========================

1. Run
======

Run R11 builds release 1.7 at commit 778687a from a fresh clone with an
empty build folder, by one ``make signoff`` with ``--record`` at both
levels, at the pinned thread counts. It ran from 18:28 to 20:35 UTC, about
two hours. Both levels gave SIGNOFF PASS, the project's own checks printed
``CHECKS PASS``, and ``make handoff`` wrote the hand-off views and read
back all 12 SDC files, so the make target ended with ``MAKE SIGNOFF PASS``.

.. code-block:: text

   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECKS PASS
   MAKE SIGNOFF PASS

Commit 778687a holds the two ECO repairs of commit 22c300c, which trials
P26 to P29 had tested on copies of R10's layouts, the antenna check of the
final route pass (commit 8d97e44), the die-area goals of both levels in
the sign-off limits, and an empty signoff/pending.

The slice repeats trial P28 exactly, from the same inputs at the same
thread count. Its ECO stopped on the same pin without access point and
routed in a new session:

.. code-block:: text

   [ERROR FLW-1223] eco: u_window/g_entry\[0\].g_slot\[4\].rob_slot_q\[0\]$_DFF_P_/SE has no access point, ...
   [INFO FLW-1216] eco retry: .../6_eco_retry_input.odb routed in a new session
   [INFO FLW-1220] eco drc: final pass clean

2. Results
==========

The main figures of R11 are listed below against R10 and the limits. The
README gives the full table.

.. table:: R11 against R10 and the limits

   ========================================  ======================  ======================  ================
   Figure                                    R10                     R11                     Limit
   ========================================  ======================  ======================  ================
   slice setup at SS, hold at FF (signoff)   +23.7 ps, +1.1 ps       +27.0 ps, +0.3 ps       0
   slice skew at SS (clock tree check)       81.5 ps                 74.7 ps                 80 ps
   slice insertion at SS                     415.6 ps                408.7 ps                600 ps
   slice clock-pin slew at TT (signoff)      42.5 ps                 45.9 ps                 60 ps
   slice IR drop (signoff)                   0.42% VDD, 0.45% VSS    0.42% VDD, 0.45% VSS    0.5%
   slice die area (signoff)                  20,632 um^2             20,632 um^2             20,700 um^2
   top setup at SS, hold at FF (signoff)     +53.1 ps, +9.1 ps       +62.3 ps, +9.0 ps       0
   top routing rules (signoff)               4 on M3                 0                       0
   top at its interface edges (ECO check)    +33.6 ps, +9.1 ps       +32.8 ps, +9.0 ps       0
   top IR drop (signoff)                     1.34%                   1.34%                   2.5%
   top die area (signoff)                    98,409 um^2             98,409 um^2             98,700 um^2
   top trunk on M6 and M7                    97.4% of 1,681.0 um     97.4% of 1,680.7 um     95%
   flat setup at SS, hold at FF              +23.7 ps, +1.1 ps       +27.0 ps, +0.3 ps       0
   block skew at SS, core_clk insertion      82.1 ps, 563.8 ps       75.2 ps, 556.9 ps       100 ps, 600 ps
   idle over full-load power                 8.5%                    8.5%                    15%
   ========================================  ======================  ======================  ================

R10's die areas were read from its layouts. Its limits then held no
die-area goal.

3. Slice skew
=============

In R10 the ECO split every leaf whose far arm had a clock pin slower than
45 ps at SS and moved the slow pins to a buffer of their own. On one leaf
of the write clock of sub-bank 1 that moved a lone flip-flop of 48.5 ps to
a buffer 48.3 um from its driver, and it then arrived last, at 415.6 ps,
which set the slice's skew to 81.5 ps. Commit 22c300c moves a far-arm pin
alone only above 60 ps at SS (``ECO_ARM_SLEW``), while whole leaves are
still buffered above 45 ps. In R11 the ECO split three leaves, and the
clock tree check reads:

.. code-block:: text

   CHECK clock_tree/amo_slice/slow/core_clk/skew: PASS 74.7 ps over 6021 flip-flops; 4 SRAM clock pins at 293.5 to 345.3 ps (at most 80.0 ps)
   CHECK clock_tree/amo_slice/slow/core_clk/insertion: PASS 408.7 ps, earliest 334.1 ps (at most 600.0 ps)

4. Top routing
==============

In R10 sign-off's routing rules found four end-of-line violations on M3
between the trunk net ``clknet_2_2_0_core_clk`` and the leaf net
``u_dispatch/g_lane[1].g_slice[3].channel_clk``. The ECO routes with the
trunk held as special wiring, where the router checks no end-of-line rule
between the trunk and other wires. The final pass of commit 22c300c runs
in a new session with the trunk wiring back on its nets. In R11 it found
the same four violations on the top and repaired them in its stubborn-tiles
iteration, and found none on the slice:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0195] Start 4th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-1220] eco drc: final pass clean

Sign-off's ``routing`` check of the top then passed with 0 violations,
opens and shorts.

5. Slice hold margin
====================

The slice's worst hold at FF is +0.3 ps, in both modes, from
``g_bank[3].u_rmw/mod_entry[7]`` to ``g_bank[3].u_rmw/resolve_entry[7]``.
The launch clock comes through the gate of the ``mod`` stage, the capture
clock through the gate of the ``wr`` stage and then through
``eco_leaf_buffer_210404``, a leaf buffer that the ECO's split added,
which delays the capture clock by about 20 ps. The data path is a
flip-flop and one inverter. The leaf split comes before the ECO's hold
repair, which aims at 10 ps. The ECO's report after that repair, with the
new nets on placement estimates, read hold +6.2 ps at FF. The ECO stage
does not time the layout again after routing its changes, and the ECO
check on the routed, extracted result reads +0.3 ps, so about 6 ps of
margin went between the estimates and the extracted wires. The path meets
the limit with 0.3 ps to spare. R10 had +1.1 ps on the same slice.

6. Release bars
===============

After R11, ``signoff run --release`` was run on both levels of R11's build
at the same commit, each with its own output folder, to apply the release
bars.

Both passed. The ``record`` check, which the release bars add, found
each level's main figures within 2% of runs/signoff.csv:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS amo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These runs are not part of ``make signoff``. The top's ``levels`` check read
the slice's run of ``make signoff`` in build/signoff/amo_slice.

7. Not run
==========

The cases of the project's own checks, of the ECO checks, of the hand-off
read-back and of the window search were not run again, since no check
changed after release 1.5 (runs/release_1_5.rst, section 8). The antenna
check that the final route pass now makes is OpenROAD's ``check_antennas``,
and it found no violation on either level.
