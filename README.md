# Marshland-AMO

Marshland-AMO is the remote atomic bitmap-update unit of a graph-analytics NIC.
Two request ports apply set and test-and-set operations to a visited bitmap of
262,144 vertices at 800 MHz, two requests a cycle, through four identical
hardened slices (`amo_slice`, each with a merge window, a bank scheduler and
four 256x64 SRAM sub-banks) and a top (`amo_top`) with two reorder buffers and
an AXI4-Lite configuration slave. The design is built in ASAP7 with
OpenROAD-flow-scripts.

![Routed top level (run T8)](runs/amo_top_routed.png)

The top is 268.8 x 243.5 um. The west strip holds the two ingress ports,
reorder buffers and the configuration slave, and the four slices (outlines)
stand 2 by 2 east of it, with the dispatch registers and the slice clock trunk
in the horizontal channel. Each slice (runs/amo_slice_routed.png) has its four
SRAMs on its outer edge.

## Targets and results

The table gives each target of the specification against its measured figure.
Slice figures are from the whole `signoff` run on the routed slice (run S4).
Top figures are from the whole `signoff` run on the routed top (run T8, flow
of commit 39bc97a) and from the project's own checks (`make checks`) on the
same two databases. The SRAM models are typical-only, so every timing figure
is an estimate. Every run is listed in the run table (runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, random vertices | 2 requests/cycle (goal at least 1.99) | 2.000 | bench `test=workload`, S4, T8 |
| Latency without bank conflicts | at most 20 cycles | 16 isolated, 17 at most | bench `test=latency`, S4, T8 |
| Setup at SS, core_clk 1,250 ps | slack at least 0 | slice +26.4 ps; top +59.8 ps; flat +26.4 ps | S4, T8 |
| Hold at FF | slack at least 0 | slice +6.0 ps; top +1.0 ps; flat +3.0 ps (thin, see Status) | S4, T8 |
| Skew within a slice | at most 80 ps | 45.6 ps (signoff, SS), 49.3 ps (own check, SS) | S4 |
| Skew across the block | at most 100 ps | 58.1 ps at SS, 40.2 ps at FF (flat run, every flip-flop of both clocks) | T8 |
| Insertion delay | 600 ps, 700 ps on cfg_clk | slice 391.7 ps; block core_clk 514.3 ps, cfg_clk 488.1 ps (flat, SS) | S4, T8 |
| Clock-pin slew at TT | at most 60 ps | slice 25.0 ps; top 59.3 ps | S4, T8 |
| Static IR drop | 0.5% per slice, 2.5% top | slice 0.25%; top 1.38% | S4, T8 |
| DRC, LVS, routing | clean | slice and top: 0 DRC, LVS pass, 0 router violations | S4, T8 |
| Cells per slice | about 24,000 | 26,501 placed after the tree and repair, 25,190 synthesized (WINDOW_DEPTH 10) | S4 |
| Top's own cells | about 18,000 | 13,177 placed, 10,626 synthesized | T8 |
| Whole block | about 114,000 cells, 18 SRAMs | 119,181 placed cells (4 x 26,501 and 13,177), 16 fakeram_256x64 and 2 fakeregfile_128x64 | S4, T8 |
| Slice utilization | at most 52% | 50.8% routed | S4 |
| Channels between slices | at most 12 um | 11.86 and 11.94 um | T8 |
| Block aspect | 1.0 to 1.3 | 1.10 (268.8 x 243.5 um) | T8 |
| SLVT share | at most 32% of instances | 0% (LVT and RVT only) | S4, T8 |
| Clock-gated flip-flops | at least 90% | slice 97.3%, top 98.2%, block 97.4% | S4, T8 |
| Idle over full-load power | at most 15% | 11.7% (1.558 of 13.364 mW) of standard-cell power | S4, T8 |
| Clock trunk on its layers | at least 95% | slice 88.0% on M5 and M6, top 92.4% on M6 and M7 (misses) | S4, T8 |
| Trunk double spacing, reserved M6 tracks, padding | every trunk net, no signal wire, every listed cell | both levels clean | S4, T8 |
| Scan shift | every chain | 6 slice chains, 27 top chains (slices joined) | S4, T8 |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%; top 100% and 90.0% | S4, T8 |

## Status

The specification, the port and register guide, the review table, the
protocol models (`make model`), the full RTL, the reference model and the
twelve-run testbench are in place, and every bench run passes at both levels.
Both levels are routed to GDS. `signoff run` gives SIGNOFF PASS on the slice
(run S4) and on the top (run T8, 29 checks passed), whose level check reads
the slice's passing run. The project's own checks pass on both levels except
the clock trunk share.

Open:

- The clock trunk share, 88.0% in the slice and 92.4% at the top against
  95%, which the pin access at clock gates, buffers and slice pins takes.
  It stands in signoff/pending, so the design is not signed off as a whole.
- Hold at FF is thin at the top (+1.0 ps in sign-off, +3.0 ps flat), and the
  top's clock slew at TT is 59.3 ps against 60 ps.
- `make signoff` has not been run whole from a clean checkout.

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

`make signoff` builds both levels from the sources to GDS, the top on the
routed slice's views, runs `signoff` on each level and the project's own
checks (`make checks`), and gathers the hand-off views (GDS, LEF, Liberty for
each corner, netlist, SPEF and SDC of each level, with the rule and power
reports) in build/handoff through `make handoff`. Its steps have been run one
by one on the databases of runs S4 and T8. `make check-cases` shows each own check
failing on its bad input, and `make model` runs the protocol models.
