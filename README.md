# Marshland-AMO

Marshland-AMO is the remote atomic bitmap-update unit of a graph-analytics NIC.
Two request ports apply set and test-and-set operations to a visited bitmap of
262,144 vertices at 800 MHz, two requests a cycle, through four identical
hardened slices (`amo_slice`, each with a merge window, a bank scheduler and
four 256x64 SRAM sub-banks) and a top (`amo_top`) with two reorder buffers and
an AXI4-Lite configuration slave. The design is built in ASAP7 with
OpenROAD-flow-scripts.

![Routed top level (run R4)](runs/amo_top_routed.png)

The block is 266.1 x 240.8 um. The west strip holds the two ingress ports,
reorder buffers and the configuration slave, and the four slices (outlines)
stand 2 by 2 east of it, with the dispatch registers and the slice clock trunk
in the horizontal channel. Each slice (runs/amo_slice_routed.png) is 113.4 um
square and has its four SRAMs on its outer edge.

## Release 1.1

Release 1.1 is commit ef4cd13. Run R4 built it with `make signoff` from a
clean checkout with an empty build folder (the checkout was started at
b4296ec and brought to ef4cd13 before its top stages began; the two differ
only in flow/amo_top/route.tcl, which no slice stage reads), and every figure below comes
from that one build: the whole `signoff` run of each level on its ECO
result, the project's own checks (`make checks`) on the same databases, and
the hand-off views in build/handoff (`make handoff`). The run renewed
runs/signoff.csv (`--record` at both levels), since the new clock trunk and
the fourth top scan chain move the recorded figures, and the commits after
it add that file, the layout pictures and the documents, and fold one
repeated expression of the slice trunk script, which rebuilt the slice's
first legalization to the same database. The SRAM models are typical-only, so
every timing figure is an estimate. Every run is listed in the run table
(runs/runs.rst), and R4 is recorded in runs/release_1_1.rst.

Against release 1.0 the slice's clock trunk is a spine on M6 with ribs on
M5, built from the gate placement (specification, section 9), with every
large clock gate cloned and the balance after the gates; the slice clock
pin is on M6; the top has four scan chains of its own; the rule report
measures trunk spacing on the drawn shapes; and the ECO check reads both
modes.

Both levels give SIGNOFF PASS (28 and 29 checks) and every own check passes
but one: the slice's clock trunk share, 94.4% against 95% (the top reaches
95.4%). `make signoff` therefore ends `MAKE SIGNOFF FAIL: top-signoff/checks`,
and the design is not signed off as a whole (see Status).

## Targets and results

The table gives each target of the specification against its measured
figure in run R4.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, random vertices | 2 requests/cycle (goal at least 1.99) | 2.000 | bench `test=workload` |
| Latency without bank conflicts | at most 20 cycles | 16 isolated, 17 at most | bench `test=latency` |
| Setup at SS, core_clk 1,250 ps | slack at least 0 | slice +28.9 ps; top +49.3 ps; flat +7.0 ps | signoff, flat run |
| Hold at FF | slack at least 0 | slice +10.2 ps; top +7.9 ps; flat +2.8 ps | signoff, flat run |
| Skew within a slice | at most 80 ps | 35.1 ps (signoff, SS), 36.6 ps (own check, SS) | signoff, clock tree check |
| Skew across the block | at most 100 ps | 44.9 ps at SS, 51.6 ps at FF (flat run, every flip-flop of both clocks) | flat run |
| Insertion delay | 600 ps, 700 ps on cfg_clk | slice 296.7 ps; block core_clk 438.6 ps, cfg_clk 417.1 ps (flat, SS) | clock tree check, flat run |
| Clock-pin slew at TT | at most 60 ps | slice 33.1 ps; top 40.9 ps | signoff |
| Static IR drop | 0.5% per slice, 2.5% top | slice 0.38%; top 1.26% | signoff |
| DRC, LVS, routing | clean | slice and top: 0 DRC, LVS pass, 0 router violations | signoff |
| Outline | slice die at most 12,900 um2, block at most 64,300 um2 | 12,860 um2 (113.4 x 113.4 um); 64,090 um2 (266.1 x 240.8 um) | signoff goals |
| Cells per slice | about 24,000 | 26,620 placed after the tree and repair, 25,190 synthesized (WINDOW_DEPTH 10) | signoff |
| Top's own cells | about 18,000 | 13,133 placed, 10,627 synthesized | signoff |
| Whole block | about 114,000 cells, 18 SRAMs | 119,613 placed instances (4 slices and the top), 16 fakeram_256x64 and 2 fakeregfile_128x64 | SLVT check |
| Slice utilization | at most 52% | 51.6% of a 12,495 um2 core, routed | utilization check |
| Channels between slices | at most 12 um | 11.88 and 11.88 um | utilization check |
| Block aspect | 1.0 to 1.3 | 1.105 | utilization check |
| SLVT share | at most 32% of instances | 0% (LVT and RVT only) | SLVT check |
| Clock-gated flip-flops | at least 90% | slice 97.3%, top 98.2%, block 97.4% | gating check |
| Idle over full-load power | at most 15% | 11.1% (1.433 of 12.879 mW) of standard-cell power | power check |
| Clock trunk on its layers | at least 95% | slice 94.4% of 724.2 um on M5 and M6 (miss); top 95.4% of 1,308.2 um on M6 and M7 | rule check |
| Trunk double spacing, reserved M6 tracks, padding | measured on the drawn trunk shapes, no signal wire, every listed cell | both levels clean (nearest other shape 0.050 um on M5 in the slice, 0.072 um on M7 at the top) | rule check |
| Scan shift | every chain | 28 chains: 24 slice chains of 520 or 521, top chains of 137, 489, 489 and 488 | scan shift check |
| Four-state reset | no control output unknown | 0 unknown cycles on every control output | four-state check |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%; top 100% and 90.0% | signoff |
| Code coverage | lines and branches, signoff's bar of 90% | slice 100% and 100%; top 98.4% and 97.3% | signoff |
| Hand-off SDC | reads back with no warning or error | 12 of 12 files | `make handoff` |

## Status

Closed at release 1.1:

- The specification, the port and register guide, the review tables (with
  the review of the new slice trunk, section 3), the protocol models
  (`make model`), the RTL, the reference model and the twelve-run
  testbench. Every bench run passes at both levels. The RTL was frozen at
  commit 3110c80; since then only the count of the top's own scan chains
  changed (TOP_CHAINS 3 to 4, 28 scan ports).
- The outline (slice die 113.4 um square, block 266.1 x 240.8 um), the
  floorplan, power grid, clock trees, routing and ECO stage of both levels,
  with the slice trunk built as a spine with ribs and the slice clock pin
  on M6.
- SIGNOFF PASS amo_slice (28 checks passed) and SIGNOFF PASS amo_top (29
  passed) in run R4, with the locked limits compared; runs/signoff.csv holds
  R4's figures.
- Every own check but the slice's trunk share: utilization, channels,
  aspect, SLVT, clock gating, idle power, clock trees, flat timing, scan
  shift (28 chains, longest 521), four-state reset, padding, reserved
  tracks, the top's trunk share (95.4%) and trunk spacing on the drawn
  shapes. `make check-cases` showed each own check failing on its bad input
  in run R3; the new cases (trunk_neighbour, clock_pin_m5, the ECO's shift
  cases) were seen to fail on the databases named in runs/release_1_1.rst.
- The hand-off views, the stand-alone constraints read back, the rule and
  power reports, and the integration notes (doc/integration.rst).

Open:

- The slice's clock trunk share, 94.4% of 724.2 um on M5 and M6 against
  95% (run R4; 95.2% in trial S19 on the same design), the one row of
  signoff/pending. Its 237 trunk pins cost 0.170 um each off the layers,
  where 95% allows 0.153 um, mostly in M4 jogs from a gate's via stack to
  the M5 track that its rib takes where another net holds the planned one
  (runs/trunk_redesign.rst). Because of it `make signoff` ends with
  `MAKE SIGNOFF FAIL: top-signoff/checks`.
- The two benches declare the block's ports each in their own form
  (tests/fourstate_tb.sv connects them by name, tb/amo_tb.sv as arrays);
  they were not folded into one list.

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
cores in run R3 and 98 minutes in run R4. After a change that moves the figures, `signoff` is run
with `SLICE_SIGNOFF_ARGS=--record` and `TOP_SIGNOFF_ARGS=--record` and
runs/signoff.csv is committed. `make check-cases` shows each own check
failing on its bad input, and `make model` runs the protocol models.

`make handoff` writes build/handoff, one folder for each level: GDS, LEF
abstract, netlist, Liberty and SPEF for the slow, typical and fast corners,
and stand-alone SDC for each mode and corner, each read back by `sta` alone
on its netlist. Beside them stand rule_report.txt, power_report.txt and
sdc_readback.txt. doc/integration.rst describes them for chip integration.
