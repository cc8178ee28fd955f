#!/bin/bash
# ==============================================================================
# bench_build.sh : Verilator build of the top bench from a copy of the RTL
# ==============================================================================
# bench_build.sh WORK JOBS [DEFINE ...]
# Builds WORK/obj_dir/bench from the RTL files in WORK/rtl, taken in the
# order of design.json.
set -u
work=$1
jobs=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=""
for file in $files; do
  sources="$sources $work/rtl/$(basename "$file")"
done

defines=""
for define in "$@"; do
  defines="$defines -D$define"
done

cd "$work" && verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  $defines --top-module amo_tb $sources "$root"/tb/models/*.v \
  "$root/tb/amo_model.sv" "$root/tb/amo_tb.sv" -o bench > build.log 2>&1
