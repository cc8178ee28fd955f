#!/bin/bash
# ==============================================================================
# bench_case.sh : a broken copy of the RTL that the bench must reject
# ==============================================================================
# bench_case.sh WORK PATCH EXPECT PLUSARGS...
# Applies PATCH to a copy of the RTL, builds the bench and runs it once. The
# case passes only when the run ends in BENCH FAIL with a line holding EXPECT.
set -u
work=$1
patch_file=$2
expect=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
name=$(basename "$patch_file" .patch)

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"
if ! (cd "$work" && patch --quiet -p1 < "$root/$patch_file"); then
  echo "CASE bench/$name: the patch did not apply"
  exit 1
fi

if ! "$root/scripts/bench_build.sh" "$work" 4; then
  echo "CASE bench/$name: the bench did not build, see $work/build.log"
  exit 1
fi

(cd "$work" && ./obj_dir/bench "$@" > run.log 2>&1)
if ! grep -q '^BENCH FAIL' "$work/run.log"; then
  echo "CASE bench/$name: did not fail"
  exit 1
fi
if ! grep -qF -- "$expect" "$work/run.log"; then
  echo "CASE bench/$name: failed, but not on '$expect'"
  grep -m 3 'BENCH FAIL' "$work/run.log"
  exit 1
fi
echo "CASE bench/$name: failed as it must"
grep -m 1 -F -- "$expect" "$work/run.log"
