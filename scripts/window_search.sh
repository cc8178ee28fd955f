#!/bin/bash
# ==============================================================================
# window_search.sh : random one-slice loads against the window depth
# ==============================================================================
# window_search.sh WORK SEEDS JOBS [DEPTH]
# Builds the top bench with WINDOW_PROBE, which counts the window entries in
# use, and runs test=window_search once per seed. DEPTH builds a copy of the
# RTL at another WINDOW_DEPTH. Fails on any failed run, a latency over 20
# cycles or a full window.
set -u
work=$1
seeds=$2
jobs=$3
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$work"
mkdir -p "$work/rtl" "$work/runs"
cp "$root"/rtl/*.sv "$work/rtl/"
if [ $# -ge 4 ]; then
  sed -i "s/parameter int WINDOW_DEPTH = [0-9]*/parameter int WINDOW_DEPTH = $4/" "$work/rtl/amo_slice.sv"
fi
depth=$(sed -n 's/.*parameter int WINDOW_DEPTH = \([0-9]*\).*/\1/p' "$work/rtl/amo_slice.sv")
if [ -z "$depth" ]; then
  echo "WINDOW SEARCH FAIL: no WINDOW_DEPTH in amo_slice.sv"
  exit 1
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
if ! "$root/scripts/bench_build.sh" "$work" "$jobs" WINDOW_PROBE; then
  echo "WINDOW SEARCH FAIL: the bench did not build, see $work/build.log"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
seq 1 "$seeds" | xargs -P "$jobs" -I{} sh -c \
  "cd '$work' && ./obj_dir/bench +test=window_search +seed={} > runs/seed_{}.log 2>&1"

passed=$(grep -l '^BENCH PASS' "$work"/runs/*.log | wc -l)
latency=$(sed -n 's/^FIGURE window_search_max_latency_cycles //p' "$work"/runs/*.log | sort -n | tail -1)
entries=$(sed -n 's/^FIGURE window_entries_max //p' "$work"/runs/*.log | sort -n | tail -1)
counted=$(grep -l '^FIGURE window_entries_max ' "$work"/runs/*.log | wc -l)
summary="$seeds seeds, $passed passed, latency at most ${latency:-none} cycles, at most ${entries:-none} of $depth entries in use"

if [ "$passed" -ne "$seeds" ] || [ "$counted" -ne "$seeds" ] || [ -z "$latency" ] || \
   [ "$latency" -gt 20 ] || [ "$entries" -ge "$depth" ]; then
  echo "WINDOW SEARCH FAIL: $summary"
  grep -h -m 1 '^BENCH FAIL' "$work"/runs/*.log | head -5
  exit 1
fi
echo "WINDOW SEARCH PASS: $summary"
