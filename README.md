# Marshland-AMO

Marshland-AMO is the remote atomic bitmap-update unit of a graph-analytics NIC.
Two request ports apply set and test-and-set operations to a visited bitmap of
262,144 vertices at 800 MHz, two requests a cycle, through four identical
hardened slices (`amo_slice`, each with a merge window, a bank scheduler and
four 256x64 SRAM sub-banks) and a top (`amo_top`) with two reorder buffers and
an AXI4-Lite configuration slave. The design is built in ASAP7 with
OpenROAD-flow-scripts.

![Routed top level (run R3)](runs/amo_top_routed.png)

The block is 266.1 x 240.8 um. The west strip holds the two ingress ports,
reorder buffers and the configuration slave, and the four slices (outlines)
stand 2 by 2 east of it, with the dispatch registers and the slice clock trunk
in the horizontal channel. Each slice (runs/amo_slice_routed.png) is 113.4 um
square and has its four SRAMs on its outer edge.

## Release 1.0

Release 1.0 is commit 7478b4c. Run R3 built it with `make signoff` from a
clean checkout with an empty build folder, and every figure below comes
from that one build: the whole `signoff` run of each level on its ECO
result, the project's own checks (`make checks`) on the same databases, and
the hand-off views in build/handoff (`make handoff`). The commits after it
change the documents and the run records, and one fold in the hand-off
constraint writer, which regenerated all twelve SDC files of R3 byte for
byte. The SRAM models are
typical-only, so every timing figure is an estimate. Every run is listed in
the run table (runs/runs.rst), and R3 is recorded in runs/release.rst.

The design is not signed off as a whole: both levels give SIGNOFF PASS and
every own check passes except the clock trunk share (see Status).

## Targets and results

The table gives each target of the specification against its measured
figure in run R3.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, random vertices | 2 requests/cycle (goal at least 1.99) | 2.000 | bench `test=workload` |
| Latency without bank conflicts | at most 20 cycles | 16 isolated, 17 at most | bench `test=latency` |
| Setup at SS, core_clk 1,250 ps | slack at least 0 | slice +19.5 ps; top +33.8 ps; flat +19.5 ps | signoff, flat run |
| Hold at FF | slack at least 0 | slice +10.3 ps; top +8.3 ps; flat +8.3 ps | signoff, flat run |
| Skew within a slice | at most 80 ps | 45.0 ps (signoff, SS), 48.4 ps (own check, SS) | signoff, clock tree check |
| Skew across the block | at most 100 ps | 68.0 ps at SS, 39.3 ps at FF (flat run, every flip-flop of both clocks) | flat run |
| Insertion delay | 600 ps, 700 ps on cfg_clk | slice 391.3 ps; block core_clk 514.9 ps, cfg_clk 486.4 ps (flat, SS) | clock tree check, flat run |
| Clock-pin slew at TT | at most 60 ps | slice 25.6 ps; top 36.5 ps | signoff |
| Static IR drop | 0.5% per slice, 2.5% top | slice 0.25%; top 1.26% | signoff |
| DRC, LVS, routing | clean | slice and top: 0 DRC, LVS pass, 0 router violations | signoff |
| Outline | slice die at most 12,900 um2, block at most 64,300 um2 | 12,860 um2 (113.4 x 113.4 um); 64,090 um2 (266.1 x 240.8 um) | signoff goals |
| Cells per slice | about 24,000 | 26,504 placed after the tree and repair, 25,190 synthesized (WINDOW_DEPTH 10) | signoff |
| Top's own cells | about 18,000 | 13,097 placed, 10,626 synthesized | signoff |
| Whole block | about 114,000 cells, 18 SRAMs | 119,113 placed instances (4 slices and the top), 16 fakeram_256x64 and 2 fakeregfile_128x64 | SLVT check |
| Slice utilization | at most 52% | 51.4% of a 12,495 um2 core, routed | utilization check |
| Channels between slices | at most 12 um | 11.88 and 11.88 um | utilization check |
| Block aspect | 1.0 to 1.3 | 1.105 | utilization check |
| SLVT share | at most 32% of instances | 0% (LVT and RVT only) | SLVT check |
| Clock-gated flip-flops | at least 90% | slice 97.3%, top 98.2%, block 97.4% | gating check |
| Idle over full-load power | at most 15% | 11.4% (1.530 of 13.390 mW) of standard-cell power | power check |
| Clock trunk on its layers | at least 95% | slice 91.5% on M5 and M6, top 93.6% on M6 and M7 (misses) | rule check |
| Trunk double spacing, reserved M6 tracks, padding | every trunk net, no signal wire, every listed cell | both levels clean | rule check |
| Scan shift | every chain | 6 slice chains, 27 top chains (slices joined) | scan shift check |
| Four-state reset | no control output unknown | 0 unknown cycles on every control output | four-state check |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%; top 100% and 90.0% | signoff |
| Code coverage | lines and branches, signoff's bar of 90% | slice 100% and 100%; top 98.4% and 97.3% | signoff |
| Hand-off SDC | reads back with no warning or error | 12 of 12 files | `make handoff` |

## Status

Closed at release 1.0:

- The specification, the port and register guide, the review table, the
  protocol models (`make model`), the RTL, the reference model and the
  twelve-run testbench. Every bench run passes at both levels. The RTL is
  frozen at commit 3110c80.
- The outline (slice die 113.4 um square, block 266.1 x 240.8 um), the
  floorplan, power grid, clock trees, routing and ECO stage of both levels.
- SIGNOFF PASS amo_slice (29 checks passed) and SIGNOFF PASS amo_top (30
  passed), with the locked limits compared and the recorded figures of
  runs/signoff.csv met.
- Every own check but the trunk share: utilization, channels, aspect, SLVT,
  clock gating, idle power, clock trees, flat timing, scan shift, four-state
  reset, padding, reserved tracks and trunk spacing. `make check-cases`
  shows each own check failing on its bad input (runs/release.rst).
- The hand-off views, the stand-alone constraints read back clean, the rule
  and power reports, and the integration notes (doc/integration.rst).

Open:

- The clock trunk share, 91.5% of 1,118.0 um in the slice and 93.6% of
  1,388.1 um at the top against 95% (run R3). It is the one row of
  signoff/pending. Three attempts in the slice and two at the top are
  recorded in runs/trunk_share.rst, and what is left is pin access at the
  clock gates, trunk buffers and slice clock pins. Because of it, `make
  signoff` ends with `MAKE SIGNOFF FAIL: top-signoff/checks` and the design
  is not signed off as a whole.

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
cores in run R3. After a change that moves the figures, `signoff` is run
with `SLICE_SIGNOFF_ARGS=--record` and `TOP_SIGNOFF_ARGS=--record` and
runs/signoff.csv is committed. `make check-cases` shows each own check
failing on its bad input, and `make model` runs the protocol models.

`make handoff` writes build/handoff, one folder for each level: GDS, LEF
abstract, netlist, Liberty and SPEF for the slow, typical and fast corners,
and stand-alone SDC for each mode and corner, each read back by `sta` alone
on its netlist. Beside them stand rule_report.txt, power_report.txt and
sdc_readback.txt. doc/integration.rst describes them for chip integration.
