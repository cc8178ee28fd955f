# Marshland-AMO

Marshland-AMO is the remote atomic bitmap-update unit of a graph-analytics NIC.
Two request ports apply set and test-and-set operations to a visited bitmap of
262,144 vertices at 800 MHz, two requests a cycle, through four identical
hardened slices (`amo_slice`, each with a merge window, a bank scheduler and
four 256x64 SRAM sub-banks) and a top (`amo_top`) with two reorder buffers and
an AXI4-Lite configuration slave. The design is built in ASAP7 with
OpenROAD-flow-scripts.

![Routed top level (run R8)](runs/amo_top_routed.png)

The block is 266.1 x 240.8 um. The west strip holds the two ingress ports,
reorder buffers and the configuration slave, and the four slices (outlines)
stand 2 by 2 east of it, with the dispatch registers and the slice clock trunk
in the horizontal channel. Each slice (runs/amo_slice_routed.png) is 113.4 um
square and has its four SRAMs on its outer edge.

## Release 1.4

Release 1.4 is commit e6fbcf4. Run R8 built it with `make signoff` from a
clean checkout with an empty build folder, at the pinned thread counts and
with `--record` at both levels, and every figure below comes from that one
build: the whole `signoff` run of each level on its ECO result, the
project's own checks (`make checks`) on the same databases, and the hand-off
views in build/handoff (`make handoff`). The commits after it add the run's
records, the layout pictures and the documents, correct two comments of
the top's ECO script, and let the top constraints and the Liberty limit
writer share one edge lookup (the models rewritten from R8's come out byte
for byte the same). The SRAM models are
typical-only, so every timing figure is an estimate. Every run is listed in
the run table (runs/runs.rst), and R8 is recorded in runs/release_1_4.rst.

Against release 1.3 the top's inputs are timed at the edge of their
interface, written once in constraints/input_edge.tcl: 150 ps for the
requests and responses from the adjacent packet pipeline, 300 ps for
AXI4-Lite, the test inputs and the resets (runs/top_input_edge.rst). The
top's flow repairs at these edges, its ECO check and hand-off constraints
use them, and its Liberty models carry them pin by pin. Each port buffer
stands beside its pin, and the response capture of the configuration slave
moved to its free-running clock, so no input port reaches a clock-gate
enable. The flat check now times setup and hold in scan shift as in
functional mode (runs/flat_shift_timing.rst), and the top's root balance is
sized to its target within 0.2 ps (runs/root_balance.rst). The slice is the
same as in release 1.3: its placed, clock-tree and final databases have R7's
md5 sums.

Both levels give SIGNOFF PASS (28 and 29 checks), every own check passes,
and `make signoff` ends `MAKE SIGNOFF PASS`, so the design is signed off
as a whole on this build.

## Targets and results

The table gives each target of the specification against its measured
figure in run R8.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, random vertices | 2 requests/cycle (goal at least 1.99) | 2.000 | bench `test=workload` |
| Latency without bank conflicts | at most 20 cycles | 16 isolated, 17 at most | bench `test=latency` |
| Setup at SS, core_clk 1,250 ps | slack at least 0 | slice +34.5 ps; top +55.4 ps; flat +34.5 ps; top at its input edges +11.7 ps | signoff, flat run, ECO check |
| Hold at FF | slack at least 0 | slice +9.8 ps; top +6.7 ps; flat +6.7 ps | signoff, flat run |
| Skew within a slice | at most 80 ps | 34.3 ps (signoff, SS), 34.5 ps (own check, SS) | signoff, clock tree check |
| Skew across the block | at most 100 ps | 67.2 ps at SS, 46.4 ps at FF over every flip-flop of both clocks; the top's own flip-flops 52.5 and 37.4 ps | flat run |
| Insertion delay | 600 ps, 700 ps on cfg_clk | slice 296.6 ps; block core_clk 429.4 ps, cfg_clk 417.2 ps (flat, SS) | clock tree check, flat run |
| Clock-pin slew at TT | at most 60 ps | slice 35.3 ps; top 40.9 ps | signoff |
| Static IR drop | 0.5% per slice, 2.5% top | slice 0.38%; top 1.26% | signoff |
| DRC, LVS, routing | clean | slice and top: 0 DRC, LVS pass, 0 router violations | signoff |
| Outline | slice die at most 12,900 um2, block at most 64,300 um2 | 12,860 um2 (113.4 x 113.4 um); 64,090 um2 (266.1 x 240.8 um) | signoff goals |
| Cells per slice | about 24,000 | 26,623 placed after the tree and repair, 25,190 synthesized (WINDOW_DEPTH 10) | signoff |
| Top's own cells | about 18,000 | 13,424 placed, 10,658 synthesized | signoff |
| Whole block | about 114,000 cells, 18 SRAMs | 119,916 placed instances (4 slices and the top), 16 fakeram_256x64 and 2 fakeregfile_128x64 | SLVT check |
| Slice utilization | at most 52% | 51.6% of a 12,495 um2 core, routed | utilization check |
| Channels between slices | at most 12 um | 11.88 and 11.88 um | utilization check |
| Block aspect | 1.0 to 1.3 | 1.105 | utilization check |
| SLVT share | at most 32% of instances | 0% (LVT and RVT only) | SLVT check |
| Clock-gated flip-flops | at least 90% | slice 97.3%, top 97.9%, block 97.4% | gating check |
| Idle over full-load power | at most 15% | 11.1% (1.442 of 12.958 mW) of standard-cell power | power check |
| Clock trunk on its layers | at least 95% | slice 95.6% of 717.1 um on M5 and M6; top 95.4% of 1,370.7 um on M6 and M7 | rule check |
| Trunk double spacing, reserved M6 tracks, padding | measured on the drawn trunk shapes, no signal wire, every listed cell | both levels clean (nearest other shape 0.096 um on M6 in the slice, 0.072 um on M7 at the top) | rule check |
| Scan shift | every chain | 28 chains: 24 slice chains of 520 or 521, top chains of 137, 489, 489 and 488 | scan shift check |
| Four-state reset | no control output unknown | 0 unknown cycles on every control output | four-state check |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%; top 100% and 90.0% | signoff |
| Code coverage | lines and branches, signoff's bar of 90% | slice 100% and 100%; top 98.4% and 97.3% | signoff |
| Edge at a slice input | at most 300 ps (budget, under the kit's 320 ps) | 253.1 ps at SS, 117.8 ps at FF, both modes, flat; signoff and the ECO check passed the slice pins' 300 ps limit | flat run, signoff, ECO check |
| Edge at a top input | at most its interface's edge: 150 ps requests and responses, 300 ps the rest | every port budget met at the edges in both modes, SS and FF (worst from an input: setup +11.7 ps at SS, scan_in[6] into u_slice1; hold +11.3 ps at FF, cfg_rst_n) | ECO check |
| Hand-off SDC | reads back with no warning or error | 12 of 12 files | `make handoff` |

## Status

Closed at release 1.4:

- The specification, the port and register guide, the review tables, the
  protocol models (`make model`), the RTL, the reference model and the
  twelve-run testbench. Every bench run passes at both levels. The RTL was
  frozen at commit 3110c80. Since then the count of the top's own scan
  chains changed (TOP_CHAINS 3 to 4, 28 scan ports), and in release 1.4 the
  configuration slave captures delivered responses on its free-running
  clock, so that no input port reaches a clock-gate enable (same behaviour
  in every cycle; bench, coverage and mutants pass).
- The outline, floorplan, power grid, clock trees, routing and ECO stage of
  both levels, with the slice trunk built as a spine with ribs, and the
  trunk of each level routed first and held while the rest is routed.
- The 300 ps edge budget at the slice inputs, carried by both levels'
  Liberty models as a pin limit and met by the top at every slice input in
  both modes at SS and FF.
- The edge at each of the top's interfaces (constraints/input_edge.tcl),
  repaired at by the top's flow and ECO, met by every port budget in both
  modes at SS and FF in the ECO check, carried pin by pin by the amo_top
  models and stated in its hand-off SDC (runs/top_input_edge.rst).
- Flat timing of setup and hold in both modes at SS and FF
  (runs/flat_shift_timing.rst), and the skew of the top's own flip-flops
  beside the block's.
- The top's root balance, sized to its target within 0.2 ps in R8
  (runs/root_balance.rst).
- SIGNOFF PASS amo_slice (28 checks passed) and SIGNOFF PASS amo_top (29
  passed) in run R8, with the locked limits compared; runs/signoff.csv holds
  R8's figures.
- Every own check: utilization, channels, aspect, SLVT, clock gating, idle
  power, clock trees, flat timing in both modes with the slice input edges,
  scan shift, four-state reset, the trunk shares of both levels, trunk
  spacing on the drawn shapes, padding and reserved tracks, and the ECO
  checks of both levels. signoff/pending is empty. `make check-cases` was
  run as a whole on copies of R8's databases and ended `CHECK CASES PASS`
  (24 cases), and the ECO check cases of both levels failed as they must
  (runs/release_1_4.rst, section 4).
- The hand-off views, the stand-alone constraints read back, the rule and
  power reports, and the integration notes (doc/integration.rst), with the
  accuracy of the slice Liberty views on boundary paths.
- The two testbenches declare the block's ports in different forms on
  purpose. The self-checking testbench (tb/amo_tb.sv) gathers the two
  request and two response ports into two-entry arrays, which its drivers,
  monitors and scoreboard index by port. The four-state testbench
  (tests/fourstate_tb.sv) declares each port under its RTL name and connects
  them with `.*`, so that Icarus stops its build on any port that the bench
  does not declare, which a shared list with explicit connections would not
  do.

Open:

- The sign-off of each level times its data inputs with the BUFx2 driving
  cell of its port budgets, not at the edges that its models allow. Its
  constraint check requires a driving cell at both min and max, and OpenSTA
  ignores an input transition on a port that has one (retried with signoff
  1.6d: `driver/func` and `driver/shift` fail with "no set_driving_cell for
  both edges, min and max"). The ECO check of each level times the edges in
  both modes at SS and FF and stands in for it (run R8: slice setup
  +34.5 ps, top setup +11.7 ps, worst port-buffer slew 300.5 ps against
  320 ps).
- The slice Liberty views read the slice inputs 52 to 70 ps pessimistic on
  setup at SS, since they take the arcs at the 300 ps limit while the top
  delivers 28 to 50 ps on those paths, and stay up to 10 ps optimistic on hold at FF
  with none of the slice's OCV in their check arcs (doc/integration.rst,
  section 2). The flat run covers both. The top's worst path at its edges,
  `scan_in[6]` into `u_slice1` in functional mode (+11.7 ps), is one of
  these.
- The block skew at SS rose from 47.6 to 67.2 ps, within its 100 ps limit,
  since the top's flip-flops now reach the root's target and the top's own
  spread grew to 52.5 ps (runs/root_balance.rst). The root's last stages
  may take RVT cells, which are balanced at SS only; R8's are LVT.
- The top's trunk share on M6 and M7 is 95.4%, 0.4 points over its limit.
- The slice's IR drop is 0.38% of its 0.5% share, set by the rib drivers on
  the spine row (runs/slice_ir_drop.rst). No fix was made.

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
cores in run R3, 98 minutes in runs R4 and R6, 95 minutes in run R7 and
104 minutes in run R8, part of it beside other runs. After a change that moves
the figures, `signoff` is run
with `SLICE_SIGNOFF_ARGS=--record` and `TOP_SIGNOFF_ARGS=--record` and
runs/signoff.csv is committed. `make check-cases` shows each own check
failing on its bad input, `make slice-eco-check-cases top-eco-check-cases`
does the same for the ECO checks, and `make model` runs the protocol
models.

`make handoff` writes build/handoff, one folder for each level: GDS, LEF
abstract, netlist, Liberty and SPEF for the slow, typical and fast corners,
and stand-alone SDC for each mode and corner, each read back by `sta` alone
on its netlist. Beside them stand rule_report.txt, power_report.txt and
sdc_readback.txt. doc/integration.rst describes them for chip integration.
