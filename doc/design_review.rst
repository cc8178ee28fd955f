============================
Marshland-AMO design review
============================

1. First review
===============

The plan was reviewed against the requirements before design work started.
Each case below failed under the first plan and was worked through it step by
step. The specification carries every fix.

1.1 Findings
------------

The findings are listed below with the test or run that covers each.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request that reached an idle slice met an input register with no
       clock edge, because the root gate opened only on internal busy terms.
       Its ROB slot never completed and the port stopped after 128 accepts. A
       clear or reset sent to an idle slice was lost the same way.
     - high
     - The input and output registers and the gate's enable logic, about 120
       flip-flops, sit on the ungated side, and their valid bits and the reset
       stage open the gate.
     - ``test=first_access``, ``test=idle``, ``test=clear``,
       ``test=reset_min``
   * - R2
     - AXI4-Lite accepted transfers during a core reset. A clear written then
       was answered OKAY and lost, and a clear cut short by a core reset left
       the bitmap half cleared while status read done.
     - high
     - The AXI4-Lite readies are held at 0 during a core reset and its
       hold-off. The clear state machine in ``amo_cfg`` waits for all four
       slices and restarts the sweep after a core reset.
     - ``test=core_reset``, ``test=first_access``, ``test=clear``
   * - R3
     - With a full window, or one port waiting for credit to another slice, a
       younger request of the other port reached the window first and won a
       test-and-set that an acceptance-order model gave to the older one. A hot
       sub-bank let lane 0 take every freed entry and starve port 1.
     - high
     - Order between ports is defined at the window and is free at the pins,
       the pin-level rules are stated, the model accepts any interleaving that
       keeps them, and the lanes take a single free entry in turn.
     - ``test=collisions``, ``test=hot``, window model (``make model``)
   * - R4
     - One resolve unit served four sub-banks. A stream of distinct words to
       one slice completed two entries a cycle against one resolve, and the
       latency reached 21 cycles with no bank conflict.
     - high
     - One resolve step in each sub-bank's WR stage, and a completion select
       that serves the oldest entry first.
     - ``test=latency`` (20-cycle assertion), pipeline model (``make model``)
   * - R5
     - A configuration reset in mid-traffic returned the segment base to its
       default while requests were still accepted, so every later request came
       back out of range.
     - medium
     - ``reqP_ready`` is held at 0 during ``cfg_rst_n``, and each entry fixes
       its closing cycle at allocation.
     - ``test=cfg_reset``, ``test=axil`` (``WINDOW`` write with entries open)
   * - R6
     - The bitmap was unknown at power-on and was written in shift. The first
       test-and-set read X in simulation or all ones at gate level, and the
       open gates let the shifting enables write the SRAMs.
     - medium
     - The bitmap is undefined after power-on and shift, every run starts with
       a clear, and the SRAM wrappers hold their enables low under
       ``test_mode``.
     - gatesim from random starts, ``scripts/scan_shift`` followed by a clear
   * - R7
     - An outline fixed at 52% from placed area left no room for hold buffers
       and the 8 to 24% growth after placement, which ends at 54 to 59%.
     - medium
     - Slices are placed near 48%, utilization is measured on the routed
       database, and hold buffers are carried in the estimates.
     - ``scripts/check_utilization``
   * - R8
     - Registers under the root gate and under leaf gates were one gate (55 to
       95 ps) apart, which puts the 80 ps slice skew out of reach.
     - medium
     - Every register is at the same gating depth, with always-enabled gates
       where a group has no enable.
     - ``scripts/check_clock_tree`` in each slice and ``scripts/check_flat_timing``
       across the block, at SS and FF
   * - R9
     - With 1% per slice and 2% at the top, a west-strip bump cell with a ROB
       SRAM dropped about 2.1% at the top alone.
     - medium
     - The budget is 0.5% per slice and 2.5% at the top, with each bump given
       as its pad area on the M9 straps.
     - sign-off ir check at both levels

1.2 Lesser points
-----------------

The lesser points are listed below. Each was fixed in the plan, or left with
the reason given.

.. list-table:: Lesser points of the first review
   :header-rows: 1
   :widths: 38 8 34 20

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A stride of 1,024 words mapped every word to one slice.
     - low
     - The slice hash folds every 2-bit group of the word index.
     - ``test=latency`` (strided streams)
   * - Uniform 32-bit vertices fall in the segment once in 16,384.
     - low
     - The sustained workload draws vertices inside the segment.
     - ``test=workload``
   * - An out-of-range request makes the ingress a fifth writer of ROB status.
     - low
     - The ROB takes five writers a cycle.
     - ``test=range``
   * - Lane 1 hits an entry with one free slot in the same cycle as lane 0.
     - low
     - Lane 1 does not merge and waits at its FIFO head for the next cycle.
     - ``test=collisions``, window model
   * - Clear busy read 0 during the 5-cycle round trip to the slices.
     - low
     - Status reads busy from the write's acceptance.
     - ``test=clear``
   * - ``test_mode`` and ``scan_en`` cannot be registered at the slice edge.
     - low
     - They are named exceptions in the slice constraints.
     - ``scripts/scan_shift``, sign-off timing in both modes
   * - Requests are in flight at a core reset.
     - low
     - None. They get no response, as specified.
     - ``test=core_reset``
   * - A read-modify-write is in flight when a clear starts.
     - low
     - A slice clears only after its window and sub-banks have drained.
     - ``test=clear``
   * - Credits were withheld for hits while the window was full.
     - low
     - A credit returns for every lane FIFO pop.
     - ``test=hot``
   * - Window length 1 was counted from the allocation cycle.
     - low
     - Merges are taken in cycles c+1 to c+L.
     - ``test=latency``, ``test=axil``
   * - ``cfg_clk`` built to 700 ps against ``core_clk`` near 520 ps.
     - low
     - Both trees are balanced to one insertion delay.
     - ``scripts/check_clock_tree``
   * - Ungated clock nets were counted as trunk.
     - low
     - The trunk is the clock nets above the last gating level.
     - rule report on each routed database
   * - The west mouth of the horizontal channel carries about 340 signals,
       45% of its tracks.
     - low
     - None. The load is within the tracks, and its congestion is watched.
     - global route of the top (congestion report)

2. Second review
================

The revised plan was reviewed again with the same method. The four cases
below are listed with their fix, cover and status.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 5 33 7 25 15 15

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The completion queue could overflow after bank conflicts, and no stall
       was defined. With a window length of 4, every word in one sub-bank and
       both ports busy, 14 different words and then twelve full entries give
       96 completions in about 24 cycles, against one per port per cycle.
     - high
     - No completion queue is built. Each window entry keeps its slots and their
       results until its last completion has left, so completions wait in the
       window, which holds back new requests instead of dropping any.
     - ``test=hot``, pipeline model
     - fixed; the covering runs pass at commit 378f885
   * - S2
     - A core reset alone withdrew an AXI4-Lite response already valid. With
       ``axil_bvalid`` at 1 and ``axil_bready`` at 0 the hub is committed to
       the handshake, and the reset forced ``axil_bvalid`` to 0.
       ``axil_rvalid`` failed the same way.
     - high
     - During a core reset alone only the ready outputs are held at 0. A valid
       response stays, with its payload, until it is taken.
     - ``test=core_reset``
     - fixed; the covering runs pass at commit 378f885
   * - S3
     - Accepted requests could be checked against a new segment base. With
       the base at 0x00010000 and a request for 0x00010005 waiting in the skid
       buffer, a configuration reset returned the base to 0, and the offset
       0x10005 set another vertex's bit with no error. An ordinary base write
       did the same.
     - high
     - Each request uses the base in force on its accepting edge, captured
       with it in the input register.
     - ``test=cfg_reset``, ``test=range``
     - fixed; the covering runs pass at commit 378f885
   * - S4
     - A configuration reset during a clear had no defined effect. With 100
       of 256 addresses cleared, the flag was reset with the other registers,
       status read idle while the slices stopped part way, and a stale bit
       made a later test-and-set lose.
     - medium
     - A configuration reset cancels the clear, the request ports stay held
       until every slice has stopped clearing, and the bitmap is undefined
       until a new clear completes.
     - ``test=cfg_reset``
     - fixed; the covering runs pass at commit 378f885

3. Review of the slice trunk
============================

The spine-and-rib trunk of section 9 of the specification changed the
clocking plan, so it was reviewed with the same method before it was built
into a release. The reviewer had the requirements and the new clocking
section only, and worked the cases from the kit's Liberty and LEF figures.
The eight cases below are listed with their fix and cover. Figures of the
tree stage are placement estimates of the slice clock report.

.. list-table:: Cases of the trunk review
   :header-rows: 1
   :widths: 5 33 7 25 15 15

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - An ICGx1 driving 16 registers directly, behind a rib whose far end
       already has 89 ps of slew, gives 166 ps at the register clock pins at
       SS and 106 ps at TT, over the 60 ps limit.
     - high
     - None in the cells. The model's rib input slew does not occur once the
       ribs are split (T2). The tree stage gave 42.5 ps at SS and 35.5 ps at
       TT at the register clock pins, with ICGx1 up to 16 registers and ICGx2
       up to 24.
     - slice clock report, tree stage and final layout
     - measured within the limit; 45.9 ps at TT in sign-off of run R11
   * - T2
     - A rib fed from the spine at one end and up to 110 um long, with 37
       gates on one BUFx24, has 89 ps of slew at its far gate at SS, and an
       off-centre rib 131 ps.
     - high
     - Each rib is split at the spine into a north and a south net with a
       driver each, BUFx12 up to 10 gates, BUFx16f up to 18 and BUFx24 above.
       The unsplit ribs of the first tree stage had 105.8 ps at the far SRAM
       gate's clock pin.
     - slice clock report (tree slew), tree stage
     - fixed
   * - T3
     - The plan's 96% took 0.1 um of M2 to M4 a pin. The minimum metal areas
       make a pin cost at least 0.12 um (0.157 um on an M1 pin), which
       gives 94.8% of 500 um. The first routed trial reached 91.0% of
       757.4 um, with 62.6 um of M3 where the router joined the gates of a
       rib along their column.
     - medium
     - Before detailed routing M3 is blocked across each gate's clock pin,
       inside the gate, except for the band where the via stack lands, the
       two drivers of a rib stand in the rows next to the spine, and the
       share is predicted from the pin count at 0.12 to 0.17 um a pin.
     - rule report, routed slice
     - met: 96.8% in run R11, with the trunk routed first and held
   * - T4
     - The gate's clock leads its registers by the gate delay, so every
       enable has 149 to 189 ps less than a data path at SS, and a cloned
       gate spreads one enable over up to three gates.
     - medium
     - None in the structure. The clock gating checks are timed and repaired
       with the rest at the tree stage (+13.1 ps setup after repair on the
       first trial) and signed off at SS.
     - setup at SS in both modes, sign-off
     - met: slice setup +27.0 ps at SS in run R11
   * - T5
     - The plan counted about five balancing buffers for the edge branch,
       while 120 registers at 24 a gate would give five edge gates with five
       buffers each.
     - low
     - The edge leaf gate is not on a rib and is not cloned, so one branch
       takes the edge balance. The plan gives the measured count.
     - slice clock report
     - fixed in the plan
   * - T6
     - The corner of the balance was not stated. Balanced at FF, the spread at
       SS would reach 71 ps, about 100 ps with 5% OCV.
     - low
     - The balance reads the latest arrival with slow and fast libraries
       loaded, which is the slow one, and the plan says so.
     - slice clock report at FF
     - fixed in the plan
   * - T7
     - A shift path from an early edge register into a late rib register has
       a hold slack of -24 ps at FF before repair.
     - low
     - None in the structure. Hold is repaired with the test inputs free, so
       shift paths get their buffers, and sign-off times hold in shift mode
       at FF.
     - hold at FF in shift mode, sign-off
     - met: slice hold +0.3 ps at FF in both modes in run R11
   * - T8
     - A spine row under a reserved M6 band, or a clock pin on a reserved
       track, would put trunk wire into a band.
     - low
     - The spine is a routed net on the free M6 tracks near its row. The
       bands are the last 8 of each 32 tracks from the die edge, so the
       clock pin's first track is free.
     - reserved-track rule, floorplan check
     - met: no signal wire in a band in run R11

4. Review of the window depth and lane rule
===========================================

The 24-entry window and the rule that lane 1 opens a new entry beside a
last-slot merge (specification, sections 4.2 and 13.5) changed the plan, so
they were reviewed with the same method before the release that carries
them. The reviewer had the requirements, the specification, the port and
register guide and the RTL, checked each step of the latency and occupancy
argument against the RTL, and searched for loads that break it on a
harness of the slice and on the testbench: 3,000 random one-slice loads at
depths 24 and 40 with up to four window-length changes, and guided searches
for the most entries, latency, grant delay and uses of the lane rule. No
load under the guide's conditions took more than 20 cycles or 22 entries.
The loads that used 22 entries ran at a depth of 22 with no lane wait, and
at 21 a head waited. The four cases below are listed with their fix and
cover.

.. list-table:: Cases of the window review
   :header-rows: 1
   :widths: 5 33 7 25 15 15

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - The occupancy bound was shown only with one window length in force.
       After a ``WINDOW`` write under load it rested on a search that never
       reached the lane rule.
     - low
     - The count of section 13.5 now holds for any mix of window lengths:
       spare lane cycles left by the pending completions bound the entries
       that a port can have unresolved, which gives at most 22.
     - ``test=one_slice`` (last-slot stream, length changes in mid-load),
       ``make window-search``
     - fixed in the plan
   * - W2
     - The exception of the window-length 4 row needed two full entries from
       all 16 lane requests of eight cycles. A sub-bank reaches three entries
       from 15 requests when lane 1 opens the third beside a last-slot merge.
     - low
     - The per-length table gave way to the general count of W1, which needs
       no such exception.
     - specification, section 13.5
     - fixed in the plan
   * - W3
     - No test reaches the wait of lane 1 beside a last-slot merge when no
       entry is free, which can only follow bank conflicts. A directed case
       of the review at a depth of 8 showed lane 1 waiting 4 cycles and the
       outcomes and counters correct.
     - low
     - None in the design. The branch falls back to the allocation of a
       missing head.
     - review case only
     - open: not in the testbench
   * - W4
     - The plan still gave a depth of 10, about 690 cells an entry, 2,800
       window flip-flops and a 113.4 um slice, and counted the slices inside
       the requirements' estimate of 114,000 cells. At 24 entries the slice
       synthesizes to about 47,800 cells.
     - medium
     - The specification's sizes, areas and outline are restated from the
       24-entry design, and it states that the block is larger than the
       requirements' estimate.
     - specification, sections 4.1, 10 and 13
     - fixed in the plan

5. Review of the scan pin sides, trunk lane and rib drivers
============================================================

Three changes of release 1.6 were reviewed with the same method before the
run that carries them: the scan pins of the east slices moved from the south
edge to the east edge at the mouth of the horizontal channel, the trunk lane
in that channel grew from two rows to four, and the drivers of a split rib
moved two rows off the spine row (specification, sections 9, 10 and 11). The
reviewer had the requirements, the specification and the integration notes.
No fault was shown in the rows, the rails or the channel capacity at the
east end, where the scan wires and the east slices' buses take at most 190
of about 247 M4 tracks. The three cases below are listed with their fix and
cover.

.. list-table:: Cases of the pin-side review
   :header-rows: 1
   :widths: 5 33 7 25 15 15

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The slice view takes setup at its scan pins about 71 ps after its
       clock pin, because the slice's hold repair puts delay cells on its
       scan inputs (two HB4xp67 on ``scan_in[3]`` in run R9). The move
       shortens only the east paths. The west slices' scan inputs still run
       about 190 um from the south edge.
     - medium
     - None in this release. The west paths met setup at the interface
       edges in run R9, by 7.2 ps at least, and in run R11 by 32.8 ps.
     - top ECO check, top sign-off
     - open: the slice's delay on its scan inputs was not studied
   * - P2
     - The pin table put the east slices' scan pins on the east edge while
       the hand-off LEF of run R9 still had every test pin on the south edge.
     - medium
     - The integration notes and the hand-off views are taken from the same
       run (section 1 of the notes names it).
     - ``make handoff``
     - fixed in run R10
   * - P3
     - The east slices' scan outputs lose about 220 um of wire, so their
       hold at FF at the east pins, against a minimum output delay of 0,
       depends on how early the chain's last flip-flop is clocked.
     - low
     - None needed if the checks pass, since the minimum output delay of 0
       is the specification's.
     - top sign-off hold at FF, ECO check in both modes
     - passes in run R11 (hold +9.0 ps at FF)
