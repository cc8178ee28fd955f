==========================
Release 1.8 build (R12)
==========================

1. Run
======

Run R12 builds release 1.8 at commit 40880c4 from a fresh clone with an
empty build folder, by one ``make signoff`` with ``--record`` at both
levels, at the pinned thread counts. It ran from 04:42 to 09:06 UTC, on a
build machine whose build cache had been emptied, and it shared the cores
with the bench and mutant runs of this change for its first 40 minutes. Both levels gave SIGNOFF PASS, the project's own checks
printed ``CHECKS PASS``, and ``make handoff`` wrote the hand-off views and
read back all 12 SDC files, so the make target ended with
``MAKE SIGNOFF PASS``.

.. code-block:: text

   SIGNOFF PASS amo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECKS PASS
   MAKE SIGNOFF PASS

Release 1.8 differs from release 1.7 in the bench alone. The RTL, the
constraints and the flow are those of commit 778687a, and both layouts
repeat R11 exactly: every figure of sign-off, of the clock tree, flat
timing, trunk, IR drop and power checks reads as in R11
(runs/release_1_7.rst).

2. Bench
========

The hot run compared the two ports' accept rates on 64 words of one
sub-bank. Most of port 1's requests merged into open entries, so a
lane-1 rule that gives lane 1 an entry only when two are free still
gave rates of 0.389 and 0.144, within the factor of 3 that the run
allowed. The run now ends with a load in each slice in which both ports
send words of one sub-bank that never merge, so the window fills and the
ports contest every freed entry. The port and register guide, section
5.3, bounds the drift between the two ports' acceptance counts at 19 for
such a load, and the specification, section 4.2, derives it.

.. table:: Drift of the acceptance counts over 900 cycles, slice by slice

   ====================================  ===============  =========
   Bench                                 Drift            Verdict
   ====================================  ===============  =========
   RTL of commit 40880c4                 1, 1, 1, 1       pass
   lane 1 waits for two free entries     186, 186, 186,   BENCH FAIL
                                         186
   ====================================  ===============  =========

The broken rule is the case ``lane1_waits_for_two_free`` of
``make bench-cases`` (commit 8378b95), which printed:

.. code-block:: text

   CASE bench/lane1_waits_for_two_free: failed as it must
   BENCH FAIL cycle 15685: slice 0 bank 1: acceptance counts of the ports drifted 186 apart at a full window, at most 19 allowed

The same script on a patch that changes nothing printed
``CASE bench/noop: did not fail``. The hot run grew from about 12,400 to
19,400 cycles. In R12 the bench, gate-level and mutant checks of both levels
passed with it:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 353 s      (amo_slice)
   PASS  gatesim      24 of 24 items passed, 682 s      (amo_slice)
   PASS  mutants      2 of 2 items passed, 797 s        (amo_slice)
   PASS  bench        16 of 16 items passed, 493 s      (amo_top)
   PASS  gatesim      24 of 24 items passed, 568 s      (amo_top)
   PASS  mutants      2 of 2 items passed, 1627 s       (amo_top)

The mutant draws and their survivors are those of R11 (slice 93.3% and
90.0%, top 86.7% and 90.0%), since the draw follows the RTL. The rule of
the bench case is not one of the drawn mutants.

3. Release bars
===============

After R12, ``signoff run --release`` was run on each level of R12's build
with its own output folder. Both passed, and each ``record`` check found
every main figure within 2% of runs/signoff.csv:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS amo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These runs are not part of ``make signoff``.

4. Not run
==========

The cases of the project's own checks, of the ECO checks and of the
hand-off read-back were not run again, since no check changed after
release 1.5. The window search was rerun for 4 seeds only, after its
Verilator build moved to a script of its own (pass, at most 19 of 24
entries and 20 cycles); its 400-seed run and ``make window-search-case``
were not repeated. The wait of lane 1 beside a last-slot merge with no free
entry (design review, W3) is still not reached by any run.
