# Marshland-AMO

Marshland-AMO is the remote atomic bitmap-update unit of a graph-analytics NIC.
Two request ports apply set and test-and-set operations to a visited bitmap of
262,144 vertices at 800 MHz, two requests a cycle, through four identical
hardened slices (`amo_slice`, each with a 24-entry merge window, a bank
scheduler and four 256x64 SRAM sub-banks) and a top (`amo_top`) with two
reorder buffers and an AXI4-Lite configuration slave. The design is built in
ASAP7 with OpenROAD-flow-scripts.

![Routed top level (run R11, repeated by R12)](runs/amo_top_routed.png)

The block is 326.6 x 301.3 um. The west strip holds the two ingress ports,
reorder buffers and the configuration slave, and the four slices (outlines)
stand 2 by 2 east of it, with the dispatch registers and the slice clock trunk
in the horizontal channel. Each slice (runs/amo_slice_routed.png) is 143.6 um
square and has its four SRAMs on its outer edge.

## Release 1.8

Release 1.8 is commit 40880c4, built as run R12 in one build folder from a
clean checkout with `make signoff`, at the pinned thread counts and with
`--record` at both levels (runs/release_1_8.rst). Both levels give
SIGNOFF PASS, the project's own checks pass, and `make handoff` wrote every
hand-off view and read back all 12 SDC files, so release 1.8 is signed off.
`signoff run --release` on R12's build passed at both levels too.
The commits after it add the bench case, records and documents only. The
SRAM models are typical-only, so every timing figure is an estimate.

Release 1.8 changes the bench alone. The hot run now ends with both ports
contesting a full window in every slice, and the drift between their
acceptance counts may not exceed 19 (port and register guide, section 5.3).
A lane-1 rule that waits for two free entries drifts 186 and fails it
(`make bench-cases`). The RTL, constraints and flow are those of release
1.7, and R12 repeats R11's layouts exactly, so every layout figure below
reads as in R11 (runs/release_1_7.rst), whose pictures are shown.

## Targets and results

The table gives each target of the specification against its measured
figure in run R12.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, random vertices | 2 requests/cycle (goal at least 1.99) | 2.000 | bench `test=workload` |
| Latency without bank conflicts | at most 20 cycles | 16 isolated, 19 at most (one-slice loads at every window length) | bench `test=latency` |
| Window entries in use | at most 24 | 22 at most (bound of specification 13.5; `make window-search`, 400 seeds) | window search |
| Setup at SS, core_clk 1,250 ps | slack at least 0 | slice +27.0 ps; top +62.3 ps on its slice models; flat +27.0 ps; top at its input edges +32.8 ps | signoff, flat run, ECO check |
| Hold at FF | slack at least 0 | slice +0.3 ps; top +9.0 ps; flat +0.3 ps | signoff, flat run |
| Skew within a slice | at most 80 ps | 74.7 ps at SS over 6,021 flip-flops | clock tree check |
| Skew across the block | at most 100 ps | 75.2 ps at SS over every flip-flop of both clocks; the top's own 42.4 ps | flat run |
| Insertion delay | 600 ps, 700 ps on cfg_clk | slice 408.7 ps; block core_clk 556.9 ps, cfg_clk 536.1 ps (flat, SS) | clock tree check, flat run |
| Clock-pin slew at TT | at most 60 ps | slice 45.9 ps; top 26.4 ps | signoff |
| Static IR drop | 0.5% per slice, 2.5% top | slice 0.45% (VSS), 0.42% (VDD); top 1.34% (VDD), 1.17% (VSS) | signoff |
| Slew, capacitance | under the kit's limits | both levels clean | signoff |
| DRC, LVS, routing | clean | both levels clean | signoff |
| Outline (die area) | slice at most 20,700 um2; block at most 98,700 um2 | slice 143.6 x 143.6 um (20,632.4 um2); block 326.6 x 301.3 um (98,408.7 um2) | signoff |
| Cells per slice | about 24,000 (the window depth moves it) | 52,687 placed, 48,466 synthesized (WINDOW_DEPTH 24) | signoff |
| Top's own cells | about 18,000 | 13,368 placed, 10,658 synthesized | signoff |
| Whole block | about 114,000 cells, 18 SRAMs | 224,116 placed instances (4 slices and the top), 16 fakeram_256x64 and 2 fakeregfile_128x64 | SLVT check |
| Slice utilization | at most 52% | 49.6% of a 20,170 um2 core, routed | signoff |
| Channels between slices | at most 12 um | 11.88 and 11.88 um | utilization check |
| Block aspect | 1.0 to 1.3 | 1.084 | utilization check |
| SLVT share | at most 32% of instances | 0% (LVT and RVT only) | SLVT check |
| Clock-gated flip-flops | at least 90% | slice 98.6%, top 97.9%, block 98.6% | gating check |
| Idle over full-load power | at most 15% | 8.5% (1.733 of 20.281 mW) of standard-cell power | power check |
| Clock trunk on its layers | at least 95% | slice 96.8% of 1,339.5 um on M5 and M6; top 97.4% of 1,680.7 um on M6 and M7 | rule check |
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
- Fairness at a full window: when both ports wait for one slice, the
  drift between their acceptance counts stays within 19, the bound of the
  guide, section 5.3, checked in every slice by `test=hot` (drift 1 in
  R12). `make bench-cases` shows the run failing on a lane-1 rule that
  takes an entry only when two are free (runs/release_1_8.rst).
- The 20-cycle latency under the guide's conditions, at every window
  length and across window-length changes, shown in the specification,
  section 13.5, and tested by the one-slice loads of `test=latency` and by
  `make window-search` (runs/window_depth.rst).
- The scan-shift hand-off SDC: every timing session of shift marks the
  clock-gate SE pins don't-care in one place, and the read-back fails on a
  budget without a reference pin or a register without a clock arrival
  (cases shift_unmarked_gates and shift_ideal_budgets).
- Both levels' flow, ECO and sign-off: SIGNOFF PASS in R12. The slice has
  setup +27.0 ps at SS, hold +0.3 ps at FF, static drop 0.45%, trunk
  96.8% on M5 and M6 and utilization 49.6%. The top has setup +62.3 ps,
  hold +9.0 ps, mutants 86.7% and trunk 97.4% on M6 and M7, and its ECO
  check passes at the interface edges in both modes (setup +32.8 ps, hold
  +9.0 ps).
- Every own check (CHECKS PASS in R12): utilization, channels, aspect,
  SLVT, clock gating, idle power, the clock trees of both levels (slice
  skew 74.7 ps), flat timing in both modes at SS and FF (setup +27.0 ps,
  hold +0.3 ps, block skew 75.2 ps), scan shift through every chain,
  four-state reset, trunk share, spacing, padding and reserved tracks, and
  the read-back of all 12 hand-off SDC files. The cases of the own checks,
  the ECO checks, the hand-off read-back and the window search failed as
  they must in release 1.5 (runs/release_1_5.rst, section 8), and no check
  changed since.

Open (signoff/pending is empty):

- The slice's worst hold at FF is +0.3 ps, between two registers of the
  read-modify-write pipeline of sub-bank 3, whose capture clock passes a
  leaf buffer that the ECO added (runs/release_1_7.rst, section 5). It
  meets the limit with no margin to spare.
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
  control the ingress's room count and the drained term of the clear in
  slice 0; in the slice a slot gate's test enable and the drained term of
  the clear, and in control two reset terms.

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
cores in run R3, 95 to 104 minutes in runs R4 to R8, and two hours in runs
R10 and R11. R12 took 4 hours 24 minutes, sharing its cores for part of
it. Each ECO stage ends with a detailed route pass in a new
session, and when its own routing stops on a pin without access point it
routes again in a new session (flow/lib/eco_retry.tcl). After a change that moves the
figures, `signoff` is run with `SLICE_SIGNOFF_ARGS=--record` and
`TOP_SIGNOFF_ARGS=--record` and runs/signoff.csv is committed. `make check-cases` shows each own check
failing on its bad input, `make slice-eco-check-cases top-eco-check-cases`
does the same for the ECO checks, `make model` runs the protocol models,
`make window-search` runs random one-slice loads with the window's
entries counted (`make window-search-case` must fail at 16 entries), and
`make bench-cases` runs the bench on broken copies of the RTL, each of
which must fail.

`make handoff` writes build/handoff, one folder for each level: GDS, LEF
abstract, netlist, Liberty and SPEF for the slow, typical and fast corners,
and stand-alone SDC for each mode and corner, each read back by `sta` alone
on its netlist. Beside them stand rule_report.txt, power_report.txt and
sdc_readback.txt. doc/integration.rst describes them for chip integration.

eco/top_input_repeaters.tcl holds an ECO step that the layout no longer
needs: the repeater midway on long slice inputs, which the top's ECO ran
at commit 7e6b3c2 (release 1.5). No target runs it.
