#!/usr/bin/env python3
# ==============================================================================
# fourstate.py : unknown control outputs after reset, in Icarus
# ==============================================================================
import argparse
import json
import os
import re
import subprocess
import sys

CONTROL = [r".*valid", r".*ready", r"rsp\d_won", r"rsp\d_error", r"axil_bresp", r"axil_rresp"]
IDENTIFIER = "414d4f01"
REQUESTS = 2


def report(name, passed, figure, limit):
    print(f"CHECK fourstate/{name}: {'PASS' if passed else 'FAIL'} {figure} ({limit})")
    return passed


def control_outputs(top_file):
    with open(top_file) as handle:
        text = handle.read()
    names = re.findall(r"^\s*output\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M)
    return [name for name in names if any(re.fullmatch(pattern, name) for pattern in CONTROL)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="tests/fourstate_tb.sv")
    parser.add_argument("--models", nargs="+", default=["tb/models/fakeram_256x64.v",
                                                         "tb/models/fakeregfile_128x64.v"])
    parser.add_argument("--replace", nargs="*", default=[],
                        help="files that stand in for the RTL file of the same name")
    parser.add_argument("--work", default="build/scripts/fourstate")
    args = parser.parse_args()

    # Sources
    with open(args.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for replacement in args.replace:
        matches = [index for index, name in enumerate(files)
                   if os.path.basename(name) == os.path.basename(replacement)]
        if len(matches) != 1:
            report("sources", False, f"{replacement} replaces no RTL file", "one match")
            return 1
        files[matches[0]] = replacement
    top_file = next((name for name in files if os.path.basename(name) == design["top"] + ".sv"), None)
    missing = [name for name in files + args.models + [args.bench] if not os.path.isfile(name)]
    if missing or top_file is None:
        report("sources", False, f"missing {missing or design['top'] + '.sv'}", "all present")
        return 1
    outputs = control_outputs(top_file)
    if not outputs:
        report("sources", False, f"no control output in {top_file}", "at least one")
        return 1

    # Build and run
    os.makedirs(args.work, exist_ok=True)
    image = os.path.join(args.work, "fourstate.vvp")
    log = os.path.join(args.work, "fourstate.log")
    # The RTL's concurrent assertions are outside Icarus's SystemVerilog subset.
    build = subprocess.run(["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "fourstate_tb"]
                           + files + args.models + [args.bench],
                           capture_output=True, text=True)
    if build.returncode != 0:
        sys.stdout.write(build.stdout + build.stderr)
        report("build", False, f"iverilog exit {build.returncode}", "exit 0")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        report("run", False, "no end after 300 s", "bench finishes")
        return 1
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)

    # Results
    counts = {}
    figures = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "FOURSTATE":
            figures[fields[1]] = fields[2:]
            if len(fields) == 4 and fields[2].isdigit():
                counts[fields[1]] = (int(fields[2]), fields[3])
    ok = True
    if run.returncode != 0 or "DONE" not in figures or "ERROR" in figures:
        ok = report("run", False, f"vvp exit {run.returncode}, bench did not finish, see {log}", "bench finishes")
    for name in outputs:
        if name not in counts:
            ok = report(name, False, "not sampled by the bench", "0 unknown cycles") and ok
            continue
        unknown, first = counts[name]
        figure = f"{unknown} unknown cycles" + (f", first at {first} ns" if unknown else "")
        ok = report(name, unknown == 0, figure, "0 unknown cycles") and ok
    responses = int(figures.get("RESPONSES", ["0"])[0])
    identifier = figures.get("ID", ["none"])[0]
    ok = report("first_use", responses == REQUESTS and identifier == IDENTIFIER,
                f"{responses} responses, ID {identifier}",
                f"{REQUESTS} responses, ID {IDENTIFIER}") and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
