# Marshland-AMO

Marshland-AMO is the remote atomic bitmap-update unit of a graph-analytics NIC.
Two request ports apply set and test-and-set operations to a visited bitmap of
262,144 vertices at 800 MHz, two requests a cycle, through four identical
hardened slices (`amo_slice`, each with a merge window, a bank scheduler and
four 256x64 SRAM sub-banks) and a top (`amo_top`) with two reorder buffers and
an AXI4-Lite configuration slave. The design is built in ASAP7 with
OpenROAD-flow-scripts.

![Placed top level (run T2)](runs/amo_top_placed.png)

The top is 268.8 x 243.5 um: the west strip holds the two ingress ports,
reorder buffers and the configuration slave, and the four slices (outlines)
stand 2 by 2 east of it, with the dispatch registers in the horizontal channel.

## Targets and results

The table gives each target of the specification against its measured figure.
Placement figures are from the flow's own timing on placement parasitics with
ideal clocks, and rest on the typical-only SRAM models, so they are estimates.
Runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, random vertices | 2 requests/cycle (goal at least 1.99) | 2.000 | `test=workload`, commit 0f0d779 |
| Latency without bank conflicts | at most 20 cycles | 16 isolated, 17 worst in `test=latency` | bench, commit 0f0d779 |
| Setup at SS, core_clk 1,250 ps | slack at least 0 | slice +108.5 ps, top +16.0 ps (placed) | runs S2, T2 |
| Hold at FF | slack at least 0 | slice +10.0 ps, top +8.0 ps (placed) | runs S2, T2 |
| Cells per slice | about 24,000 | 24,134 placed, 25,194 synthesized (WINDOW_DEPTH 10) | run S2 |
| Top's own cells | about 18,000 | 12,160 placed, 10,628 synthesized | run T2 |
| Whole block | about 114,000 cells, 18 SRAMs | 108,696 placed cells, 16 fakeram_256x64 and 2 fakeregfile_128x64 | runs S2, T2 |
| Slice utilization | at most 52% routed | 48.3% placed | run S2 |
| Channels between slices | at most 12 um | 11.86 and 11.94 um | run T2 |
| Block aspect | 1.0 to 1.3 | 1.10 | run T2 |
| SLVT share | at most 32% of instances | 0% (LVT and RVT only) | runs S2, T2 |
| Clock insertion, skew | 600 ps (700 on cfg_clk); 80 ps per slice, 100 ps block | no clock tree built yet | open |
| Clock-gated flip-flops | at least 90% | not measured by a project script yet | open |
| Idle over full-load power | at most 15% | not measured yet | open |
| Static IR drop | 0.5% per slice, 2.5% top | not run | open |
| Mutants | 26 of 30, 14 of 20 in control | see signoff/pending | open |

## Status

The specification (doc/spec.rst), the port and register guide
(doc/interface.rst), the review table, the Murphi models (`make model`), the
full RTL, the reference model and the twelve-run testbench are in place, and
every bench run passes at both levels. Both levels are synthesized and placed
at full size with timing met at placement.

Open: the mutant bars at both levels, scan stitching, clock trees, routing,
GDS, the hand-off views, the full `signoff` runs and the project's own
post-layout scripts. The design is not signed off. Each known miss stands in
signoff/pending with its figure.

## Tools

The project needs `signoff` (the sign-off command, installed on the build
machine), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog and KLayout.
`make model` also needs rumur (Debian package `rumur`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and mutant checks of `signoff` at both levels,
the slice through global placement with its floorplan and supply checks, and
`signoff --early` on the placed slice and on the top's synthesized netlist.
`make slice-place` and `make top-place` build the placed databases under
`build/`, and `make model` runs the protocol models.
