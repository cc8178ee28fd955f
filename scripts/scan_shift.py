#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : shift simulation through every scan chain
# ==============================================================================
import argparse
import glob
import os
import random
import re
import subprocess
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v"]
SPARE_CYCLES = 32

# The Liberty statetable of the ICG is beyond read_liberty, so the gate is
# modelled here: a latch open while CLK is low, then an AND.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""
CLOCK_GATES = ["ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4", "ICGx4DC", "ICGx5", "ICGx5p33DC",
               "ICGx6p67DC", "ICGx8DC"]


def report(name, passed, figure, limit):
    print(f"CHECK {name}: {'PASS' if passed else 'FAIL'} {figure} ({limit})")
    return passed


# ------------------------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(clean(match.group(1)))
            body = match.group(3)
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                if declaration:
                    for name in declaration.group(5).split(","):
                        width = None
                        if declaration.group(2):
                            width = (int(declaration.group(3)), int(declaration.group(4)))
                        module.ports[clean(name)] = (declaration.group(1), width)
                    continue
                if re.match(r"(wire|reg|supply0|supply1)\b", statement):
                    continue
                assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                if assign:
                    module.aliases.append((clean(assign.group(1)), clean(assign.group(2))))
                    continue
                instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    continue
                pins = {}
                for connection in split_top(instance.group(3)):
                    pin = re.match(r"\s*\.\s*(\\\S+|\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        continue
                    pins[clean(pin.group(1))] = pin.group(2).strip()
                module.instances.append((clean(instance.group(1)), clean(instance.group(2)), pins))
            modules[module.name] = module
    return modules


def pin_bits(modules, cell, pin, connection):
    """Bit-level connections of one pin: {pin_bit: net}."""
    connection = connection.strip()
    if connection.startswith("{"):
        items = [clean(item) for item in split_top(connection.strip()[1:-1])]
        width = modules[cell].ports.get(pin, (None, None))[1] if cell in modules else None
        if width is None:
            width = (len(items) - 1, 0)
        high, low = width
        step = -1 if high >= low else 1
        return {f"{pin}[{high + step * index}]": item for index, item in enumerate(items)}
    if not connection:
        return {}
    return {pin: clean(connection)}


class Graph:
    """Flat view of the shift path: cell pins on each net, by hierarchical name."""

    def __init__(self, modules, top):
        self.modules = modules
        self.connections = {}
        self.alias = {}
        self.flatten(top, "", {})

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def flatten(self, module_name, prefix, bound):
        module = self.modules[module_name]

        def net_of(name):
            if name in bound:
                return bound[name]
            return prefix + name

        for left, right in module.aliases:
            self.alias[self.find(net_of(left))] = self.find(net_of(right))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                inner = {}
                for pin, connection in pins.items():
                    for bit, net in pin_bits(self.modules, cell, pin, connection).items():
                        inner[bit] = net_of(net)
                self.flatten(cell, f"{prefix}{name}/", inner)
                continue
            for pin, connection in pins.items():
                for bit, net in pin_bits(self.modules, cell, pin, connection).items():
                    self.connections.setdefault(net_of(net), []).append((cell, prefix + name, bit))


def trace_chains(graph, top_module):
    loads = {}
    outputs = {}
    for net, entries in graph.connections.items():
        resolved = graph.find(net)
        for cell, name, pin in entries:
            loads.setdefault(resolved, []).append((cell, name, pin))
            if pin in ("Y", "QN", "Q"):
                outputs[(name, pin)] = resolved
    module = graph.modules[top_module]
    _, width = module.ports.get("scan_in", (None, None))
    if width is None:
        return None, "no scan_in bus"
    high, low = width
    chains = {}
    for index in range(min(high, low), max(high, low) + 1):
        start = graph.find(f"scan_in[{index}]")
        target = graph.find(f"scan_out[{index}]")
        length, inverted, fault = 0, False, ""
        net = start
        visited = set()
        while True:
            if net == target:
                break
            if net in visited:
                fault = f"loop at {net}"
                break
            visited.add(net)
            # Nearest SI or the scan_out port, through buffers and inverters
            frontier = [(net, False)]
            seen = {net}
            found = []
            while frontier and not found:
                following = []
                for current, flipped in frontier:
                    if current == target:
                        found.append(("port", None, flipped))
                        continue
                    for cell, name, pin in loads.get(current, []):
                        if pin == "SI" and cell.startswith("SDF"):
                            found.append(("flop", name, flipped))
                        elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", cell):
                            output = outputs.get((name, "Y"))
                            if output and output not in seen:
                                seen.add(output)
                                following.append((output, flipped ^ cell.startswith(("INV", "CKINV"))))
                frontier = following
            if len(found) != 1:
                fault = f"{len(found)} next stages after {net} at flop {length}"
                break
            kind, name, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                net = target
                break
            length += 1
            inverted ^= True
            net = outputs.get((name, "QN"))
            if net is None:
                net = outputs.get((name, "Q"))
                inverted ^= True
            if net is None:
                fault = f"{name} drives nothing"
                break
        chains[index] = (length, inverted, fault)
    return chains, ""


def chain_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s+(\S+)", line)
            if match:
                lengths[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting")
    return lengths


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def cell_models(work, used):
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS.values():
            libraries += sorted(glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
    if len(libraries) != len(LIBRARY_GROUPS) * len(FLAVOURS):
        return None, f"found {len(libraries)} of {len(LIBRARY_GROUPS) * len(FLAVOURS)} Liberty files in {LIBRARY_DIR}"
    models = os.path.join(work, "cells.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    script += f"; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        return None, "yosys could not read the Liberty files: " + result.stderr.strip()[-300:]
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    gates = os.path.join(work, "clock_gates.v")
    with open(gates, "w") as handle:
        for gate in CLOCK_GATES:
            for suffix in FLAVOURS:
                handle.write(CLOCK_GATE.format(name=f"{gate}_ASAP7_75t_{suffix}"))
                defined.add(f"{gate}_ASAP7_75t_{suffix}")
    for model in MACRO_MODELS:
        with open(model) as handle:
            defined |= set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    missing = sorted(cell for cell in used if cell not in defined)
    return [models, gates] + MACRO_MODELS, missing


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
def bench(path, module, patterns, cycles):
    inputs = [(name, width) for name, (direction, width) in module.ports.items() if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in module.ports.items() if direction == "output"]
    chains = module.ports["scan_in"][1]
    count = abs(chains[0] - chains[1]) + 1
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    for name, width in inputs + outputs:
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg " if (name, width) in inputs else "wire "
        lines.append(f"  {kind}{range_text}{name};")
    lines.append(f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    connections = ",\n    ".join(f".{name}({name})" for name, _ in inputs + outputs)
    lines.append(f"  {module.name} dut (\n    {connections});")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{patterns}", pattern);')
    for name, width in inputs:
        if name in ("core_clk", "cfg_clk"):
            lines.append(f"    {name} = 1'b0;")
        elif name in ("test_mode", "scan_en"):
            lines.append(f"    {name} = 1'b1;")
        elif name != "scan_in":
            lines.append(f"    {name} = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #5;")
    for name in ("core_clk", "cfg_clk"):
        if any(port == name for port, _ in inputs):
            lines.append(f"      {name} = 1'b1;")
    lines.append("      #4;")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append("      #1;")
    for name in ("core_clk", "cfg_clk"):
        if any(port == name for port, _ in inputs):
            lines.append(f"      {name} = 1'b0;")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its blocks'")
    parser.add_argument("--report", help="the flow's chain report, checked against the traced lengths")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    prefix = f"scan_shift/{args.level}"

    missing = [path for path in args.netlist if not os.path.isfile(path)]
    if missing:
        report(prefix, False, f"no netlist {' '.join(missing)}", "every chain shifts")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # Chains by tracing the netlist
    modules = parse_netlists(args.netlist)
    if args.level not in modules:
        report(prefix, False, f"no module {args.level} in {args.netlist[0]}", "every chain shifts")
        return 1
    graph = Graph(modules, args.level)
    chains, fault = trace_chains(graph, args.level)
    if chains is None:
        report(prefix, False, fault, "every chain shifts")
        return 1
    ok = True
    broken = {index for index, (length, inverted, fault) in chains.items() if fault or length == 0}
    for index in sorted(broken):
        length, inverted, fault = chains[index]
        ok = report(f"{prefix}/chain{index}/trace", False, fault or "no flop between scan_in and scan_out",
                    "stitched chain") and ok
    if args.report:
        if not os.path.isfile(args.report):
            ok = report(f"{prefix}/report", False, f"no chain report {args.report}", "report present")
        else:
            stated = chain_report(args.report)
            differ = [index for index in chains if stated.get(index) != chains[index][:2]]
            ok = report(f"{prefix}/report", not differ and len(stated) == len(chains),
                        f"{len(differ)} of {len(chains)} chains differ from {os.path.basename(args.report)}"
                        + (f" (first: chain {differ[0]}, report {stated.get(differ[0])}, "
                           f"netlist {chains[differ[0]][:2]})" if differ else ""),
                        "lengths and polarity as reported") and ok

    # Patterns: random bits, then zeros to clear every chain and check it
    longest = max((length for length, _, _ in chains.values()), default=0)
    fill = longest + SPARE_CYCLES
    clear = longest + SPARE_CYCLES
    cycles = fill + clear
    generator = random.Random(args.seed)
    count = len(chains)
    bits = [[generator.randint(0, 1) if cycle < fill else 0 for _ in range(count)] for cycle in range(cycles)]
    patterns = os.path.join(args.work, "patterns.mem")
    with open(patterns, "w") as handle:
        for row in bits:
            handle.write("".join(str(row[index]) for index in reversed(range(count))) + "\n")

    # Models and simulation
    used = set()
    for module in modules.values():
        used |= {cell for cell, _, _ in module.instances if cell not in modules}
    sources, missing_models = cell_models(args.work, used)
    if sources is None:
        report(prefix, False, missing_models, "every chain shifts")
        return 1
    stubs = os.path.join(args.work, "stubs.v")
    with open(stubs, "w") as handle:
        for cell in missing_models:
            # Physical cells without a function, such as fill and taps
            if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                handle.write(f"module {cell} ();\nendmodule\n")
    unmodelled = [cell for cell in missing_models if not re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
    if unmodelled:
        report(prefix, False, f"no model for {unmodelled[:5]}", "every cell modelled")
        return 1
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    bench(testbench, modules[args.level], patterns, cycles)
    image = os.path.join(args.work, "scan_shift.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"]
                           + sources + [stubs] + args.netlist + [testbench], capture_output=True, text=True)
    if build.returncode != 0:
        with open(os.path.join(args.work, "build.log"), "w") as handle:
            handle.write(build.stdout + build.stderr)
        report(prefix, False, f"iverilog exit {build.returncode}: {build.stderr.strip()[-300:]}", "every chain shifts")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        report(prefix, False, "simulation did not end in an hour", "every chain shifts")
        return 1
    with open(os.path.join(args.work, "scan_shift.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if "SHIFT DONE" not in run.stdout or len(samples) != cycles:
        report(prefix, False, f"simulation gave {len(samples)} of {cycles} cycles, see {args.work}/scan_shift.log",
               "every chain shifts")
        return 1

    # Each bit must reach scan_out exactly one chain length later
    for index in sorted(chains):
        length, inverted, fault = chains[index]
        if index in broken:
            continue
        checked = mismatches = unknown = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = bits[cycle - length + 1][index] ^ int(inverted)
            seen = samples[cycle][index]
            checked += 1
            if seen not in "01":
                unknown += 1
            elif int(seen) != expected:
                mismatches += 1
            else:
                continue
            if first is None:
                first = cycle
        clean_tail = all(samples[cycle][index] == str(int(inverted)) for cycle in range(cycles - SPARE_CYCLES, cycles))
        passed = checked > 0 and mismatches == 0 and unknown == 0 and clean_tail
        figure = (f"{length} flops, {'inverting' if inverted else 'non-inverting'}, "
                  f"{mismatches} wrong and {unknown} unknown of {checked} bits"
                  + (f", first at cycle {first}" if first is not None else "")
                  + ("" if clean_tail else ", not clear after the clear"))
        ok = report(f"{prefix}/chain{index}", passed, figure, "every bit one chain length later") and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
