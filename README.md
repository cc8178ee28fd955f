# Marshland-AMO

Marshland-AMO is the remote atomic bitmap-update unit of a graph-analytics NIC.
Two request ports apply set and test-and-set operations to a visited bitmap of
262,144 vertices at 800 MHz, two requests a cycle, through four identical
hardened slices (`amo_slice`, each with a 24-entry merge window, a bank
scheduler and four 256x64 SRAM sub-banks) and a top (`amo_top`) with two
reorder buffers and an AXI4-Lite configuration slave. The design is built in
ASAP7 with OpenROAD-flow-scripts.

![Routed top level (run R10)](runs/amo_top_routed.png)

The block is 326.6 x 301.3 um. The west strip holds the two ingress ports,
reorder buffers and the configuration slave, and the four slices (outlines)
stand 2 by 2 east of it, with the dispatch registers and the slice clock trunk
in the horizontal channel. Each slice (runs/amo_slice_routed.png) is 143.6 um
square and has its four SRAMs on its outer edge.

## Release 1.6

Release 1.6 is commit 76eaba2, built as run R10 in one build folder from a
clean checkout with `make signoff`, at the pinned thread counts and with
`--record` at both levels (runs/release_1_6.rst). The slice passed its
sign-off. The top's sign-off failed `routing` alone, on four end-of-line
violations on M3, and the project's own checks failed the slice's skew
alone (81.5 ps against 80), so release 1.6 is not signed off. Both misses
were repaired on copies of R10's layouts, and commit 22c300c carries the
repairs, which no release has built yet. The commits after it add the
records, documents and pictures, and fold the loading of the ECO's retry
and final-route sessions into one procedure, which was run again on the
trial databases. Every figure below comes from R10. The
SRAM models are typical-only, so every timing figure is an estimate.

Release 1.6 mends what release 1.5 left open. The slice's IR drop came
from the drivers of each split clock rib, which stood side by side on the
spine row over one pair of rails. They now stand two rows north and south
of it, on separate rails. The scan ports of the two east slices moved from
the south edge to the east edge at the mouth of the horizontal channel,
where a scan input of release 1.5 ran about 260 um to its slice and missed
setup, and `test_mode`, `scan_en` and the top's own chain ports moved to
the south end of the strip beside `amo_cfg`. The top's trunk lane grew
from two rows to four, and the stages of each root delay chain stand in one
row, which brought the top's trunk share above 95%. The ECO stage now
routes again in a new session when the detailed router stops on a pin
without access point, and it gives slow clock pins on a far arm of a leaf
a buffer of their own. The design review's section 5 covers the pin
change.

## Targets and results

The table gives each target of the specification against its measured
figure in run R10.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, random vertices | 2 requests/cycle (goal at least 1.99) | 2.000 | bench `test=workload` |
| Latency without bank conflicts | at most 20 cycles | 16 isolated, 19 at most (one-slice loads at every window length) | bench `test=latency` |
| Window entries in use | at most 24 | 22 at most (bound of specification 13.5; `make window-search`, 400 seeds) | window search |
| Setup at SS, core_clk 1,250 ps | slack at least 0 | slice +23.7 ps; top +53.1 ps on its slice models; flat +23.7 ps; top at its input edges +33.6 ps | signoff, flat run, ECO check |
| Hold at FF | slack at least 0 | slice +1.1 ps; top +9.1 ps; flat +1.1 ps | signoff, flat run |
| Skew within a slice | at most 80 ps | **81.5 ps** at SS over 6,021 flip-flops (74.7 ps in trial P26 with commit 22c300c) | clock tree check |
| Skew across the block | at most 100 ps | 82.1 ps at SS over every flip-flop of both clocks; the top's own 42.5 ps | flat run |
| Insertion delay | 600 ps, 700 ps on cfg_clk | slice 415.6 ps; block core_clk 563.8 ps, cfg_clk 542.5 ps (flat, SS) | clock tree check, flat run |
| Clock-pin slew at TT | at most 60 ps | slice 42.5 ps; top 26.0 ps | signoff |
| Static IR drop | 0.5% per slice, 2.5% top | slice 0.45% (VSS), 0.42% (VDD); top 1.34% | signoff |
| Slew, capacitance | under the kit's limits | both levels clean | signoff |
| DRC, LVS, routing | clean | slice clean; top 0 DRC and LVS pass, **4 end-of-line violations on M3** in sign-off's routing rules (0 after the final route pass of commit 22c300c, trial P27) | signoff |
| Outline (die area) | slice at most 20,700 um2; block at most 98,700 um2 | slice 143.6 x 143.6 um (20,632.4 um2); block 326.6 x 301.3 um (98,408.7 um2) | signoff |
| Cells per slice | about 24,000 (the window depth moves it) | 52,688 placed, 48,466 synthesized (WINDOW_DEPTH 24) | signoff |
| Top's own cells | about 18,000 | 13,370 placed, 10,658 synthesized | signoff |
| Whole block | about 114,000 cells, 18 SRAMs | 224,122 placed instances (4 slices and the top), 16 fakeram_256x64 and 2 fakeregfile_128x64 | SLVT check |
| Slice utilization | at most 52% | 49.6% of a 20,170 um2 core, routed | signoff |
| Channels between slices | at most 12 um | 11.88 and 11.88 um | utilization check |
| Block aspect | 1.0 to 1.3 | 1.084 | utilization check |
| SLVT share | at most 32% of instances | 0% (LVT and RVT only) | SLVT check |
| Clock-gated flip-flops | at least 90% | slice 98.6%, top 97.9%, block 98.6% | gating check |
| Idle over full-load power | at most 15% | 8.5% (1.731 of 20.284 mW) of standard-cell power | power check |
| Clock trunk on its layers | at least 95% | slice 96.8% of 1,339.5 um on M5 and M6; top 97.4% of 1,681.0 um on M6 and M7 | rule check |
| Trunk double spacing, reserved M6 tracks, padding | measured on the drawn trunk shapes, no signal wire, every listed cell | both levels clean (nearest other shape 0.128 um on M6 in the slice, 0.067 um on M6 at the top) | rule check |
| Scan shift | every chain | 28 chains: 24 slice chains of 1,003 or 1,004, top chains of 137, 489, 489 and 488 | scan shift check |
| Four-state reset | no control output unknown | 0 unknown cycles on every control output | four-state check |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%; top 86.7% and 90.0% | signoff |
| Code coverage | lines and branches, signoff's bar of 90% | slice 100% and 100%; top 98.5% and 97.4% | signoff |
| Hand-off SDC | reads back clean, budgets referenced, registers clocked | 12 of 12 files, shift files included (196 budgets and 6,025 registers a slice file, 620 and 1,609 a top file) | `make handoff` |

## Status

Closed:

- The specification, the port and register guide, the review tables
  (including the review of the window depth and lane rule), the protocol
  models (`make model`), the RTL, the reference model and the twelve-run
  testbench. The RTL was frozen at commit 3110c80. Since then the count of
  the top's own scan chains changed (TOP_CHAINS 3 to 4), the configuration
  slave captures delivered responses on its free-running clock (release
  1.4), and in release 1.5 the window holds 24 entries and lane 1 opens a
  new entry beside a last-slot merge. Every bench run passes at both
  levels.
- The 20-cycle latency under the guide's conditions, at every window
  length and across window-length changes, shown in the specification,
  section 13.5, and tested by the one-slice loads of `test=latency` and by
  `make window-search` (runs/window_depth.rst).
- The scan-shift hand-off SDC: every timing session of shift marks the
  clock-gate SE pins don't-care in one place, and the read-back fails on a
  budget without a reference pin or a register without a clock arrival
  (cases shift_unmarked_gates and shift_ideal_budgets).
- The slice's flow, ECO and sign-off: SIGNOFF PASS in R10, with setup
  +23.7 ps at SS, hold +1.1 ps at FF, static drop 0.45%, trunk 96.8% on M5
  and M6 and utilization 49.6%.
- The top's scan inputs, trunk share, slew and mutants: its sign-off in R10
  passes every check but `routing`, `levels` included (setup +53.1 ps,
  hold +9.1 ps, mutants 86.7%), and its ECO check passes at the interface
  edges in both modes (setup +33.6 ps, hold +9.1 ps).
- Every own check but the slice's skew: utilization, channels, aspect,
  SLVT, clock gating, idle power, the top's clock trees, flat timing in
  both modes at SS and FF (setup +23.7 ps, hold +1.1 ps, block skew
  82.1 ps), scan shift through every chain, four-state reset, trunk share,
  spacing, padding and reserved tracks, and the read-back of all 12
  hand-off SDC files. The cases of the own checks, the ECO checks, the
  hand-off read-back and the window search failed as they must in release
  1.5 (runs/release_1_5.rst, section 8), and no check changed since.

Open (signoff/pending):

- The slice's skew, 81.5 ps at SS against 80 in the project's clock tree
  check. The ECO's new split of slow far-arm pins moved one lone pin
  behind a buffer 48.3 um out, which then arrived last. Commit 22c300c
  limits that split to pins above 60 ps at SS, and trial P26 on the same
  slice reads 74.7 ps (runs/release_1_6.rst, section 7).
- The top's routing rules in sign-off: four end-of-line violations on M3
  between a trunk net and a channel register's leaf net, which the ECO's
  router did not see while the trunk was held. Commit 22c300c adds a final
  detailed route pass with the trunk unheld, and on R10's layout it
  cleared all four (trial P27, section 8).
- Both repairs of commit 22c300c still need a release run. Until one
  passes, neither level's layout is signed off.
- The sign-off of each level times its data inputs with the BUFx2 driving
  cell of its port budgets, not at the edges that its models allow, since
  its constraint check requires a driving cell at min and max (tool rule,
  retried with signoff 1.6d in release 1.4). The ECO check of each level
  times the edges.
- No test reaches the wait of lane 1 beside a last-slot merge with no free
  entry, which only bank conflicts can bring about (design review, W3).
- The west slices' scan inputs still run about 190 um from the south edge,
  through delay cells that the slice's hold repair put on its scan inputs
  (design review, P1). They meet setup, but the delay cells were not
  studied.
- Mutants that survive: at the top an unsent completion of entry 17 in
  slice 0, the op of entry 17, slot 2 in slice 1, the held-head compare of
  lane 1 in slice 2 and one slot select of entry 18 in slice 3, and in
  control the ingress's room count; in the slice a slot gate's test enable
  and the drained term of the clear, and in control two reset terms.

## Tools

The project needs `signoff` (the sign-off command, installed on the build
machine), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog and KLayout.
`make model` also needs rumur (Debian package `rumur`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff` at
both levels, the slice through global placement with its floorplan and supply
checks, and `signoff --early` on the placed slice and on the top's
synthesized netlist.

`make signoff` builds both levels from the sources to GDS, each through its
ECO stage (`make slice-eco`, `make top-eco`), the top on the final slice's
views, runs `signoff` on each level and the project's own checks
(`make checks`), and ends with `make handoff`. It took 80 minutes on 15
cores in run R3, 95 to 104 minutes in runs R4 to R8, and two hours in run
R10. Each ECO stage ends with a detailed route pass in a new session, and
when its own routing stops on a pin without access point it routes again
in a new session (flow/lib/eco_retry.tcl). After a change that moves the
figures, `signoff` is run with `SLICE_SIGNOFF_ARGS=--record` and
`TOP_SIGNOFF_ARGS=--record` and runs/signoff.csv is committed. `make check-cases` shows each own check
failing on its bad input, `make slice-eco-check-cases top-eco-check-cases`
does the same for the ECO checks, `make model` runs the protocol models,
and `make window-search` runs random one-slice loads with the window's
entries counted (`make window-search-case` must fail at 16 entries).

`make handoff` writes build/handoff, one folder for each level: GDS, LEF
abstract, netlist, Liberty and SPEF for the slow, typical and fast corners,
and stand-alone SDC for each mode and corner, each read back by `sta` alone
on its netlist. Beside them stand rule_report.txt, power_report.txt and
sdc_readback.txt. doc/integration.rst describes them for chip integration.

eco/top_input_repeaters.tcl holds an ECO step that the layout no longer
needs: the repeater midway on long slice inputs, which the top's ECO ran
at commit 7e6b3c2 (release 1.5). No target runs it.
