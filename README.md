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
Each slice (runs/amo_slice_routed.png) has its four SRAMs on its outer edge.

## Targets and results

The table gives each target of the specification against its measured figure.
Slice figures are from the whole `signoff` run on the routed slice (run S3,
flow of commit 2e97ec9) unless marked. Top figures are from the flow's own
timing on the placed top (run T2, commit 0f0d779), with placement parasitics
and ideal clocks. The SRAM models are typical-only, so every timing figure is
an estimate. Every run is listed in the run table (runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, random vertices | 2 requests/cycle (goal at least 1.99) | 2.000 | bench `test=workload`, S3 |
| Latency without bank conflicts | at most 20 cycles | 16 isolated, 17 at most | bench `test=latency`, S3 |
| Setup at SS, core_clk 1,250 ps | slack at least 0 | slice +28.0 ps routed; top +16.0 ps placed | S3, T2 |
| Hold at FF | slack at least 0 | slice +4.6 ps routed; top +8.0 ps placed | S3, T2 |
| Clock skew, insertion | 80 ps and 600 ps per slice; 100 ps and 600 ps (700 on cfg_clk) block | slice 45.1 ps and 337.7 ps; top not built | S3 |
| Clock-pin slew at TT | at most 60 ps | slice 24.1 ps | S3 |
| Static IR drop | 0.5% per slice, 2.5% top | slice 0.25%; top not run | S3 |
| DRC, LVS, routing | clean | slice: 0 DRC, LVS pass, 0 router violations | S3 |
| Cells per slice | about 24,000 | 26,148 placed after the tree and repair, 25,190 synthesized (WINDOW_DEPTH 10) | S3 |
| Top's own cells | about 18,000 | 12,160 placed, 10,628 synthesized | T2 |
| Whole block | about 114,000 cells, 18 SRAMs | 116,752 cells (4 routed slices and the placed top), 16 fakeram_256x64 and 2 fakeregfile_128x64 | S3, T2 |
| Slice utilization | at most 52% | 50.5% routed | S3 |
| Channels between slices | at most 12 um | 11.86 and 11.94 um | T2 |
| Block aspect | 1.0 to 1.3 | 1.10 (268.8 x 243.5 um) | T2 |
| SLVT share | at most 32% of instances | 0% (LVT and RVT only) | S3, T2 |
| Clock-gated flip-flops | at least 90% | slice 97.3%, top 98.2%, block 97.4% | S3, T2 |
| Clock trunk on its layers | at least 95% | slice 90.0% on M5 and M6 (miss) | S3 |
| Reserved M6 tracks, padding | no signal wire, every listed cell | slice clean | S3 |
| Idle over full-load power | at most 15% | not measured yet (needs the routed top) | open |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 (93.3%) and 18 of 20 (90.0%); top 30 of 30 and 18 of 20 | CI on commit 2938345 |

## Status

The specification, the port and register guide, the review table, the
protocol models (`make model`), the full RTL, the reference model and the
twelve-run testbench are in place, and every bench run passes at both levels.
Both levels are synthesized and placed at full size with timing met. The slice
is routed to GDS and its whole `signoff` run passes every check but gate-level
simulation and the record (see signoff/pending).

Open: the top's clock tree, routing, GDS and whole `signoff` run; the slice's
gate-level runs from an all-ones start, where the RTL assertions fire before
the first reset; the slice's clock trunk share (90.0% against 95%); the idle
power ratio, flat timing and the top's post-layout checks; the hand-off views.
The design is not signed off. Each known miss stands in signoff/pending with
its figure.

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
`build/`, `make slice-signoff` takes the slice to GDS and runs `signoff` on it,
`make checks` runs the project's own checks, and `make model` runs the
protocol models.
