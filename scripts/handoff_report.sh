#!/usr/bin/env bash
# ==============================================================================
# handoff_report.sh : rule and power reports from the check logs
# ==============================================================================
# Usage: handoff_report.sh rules|power OUTPUT COMMIT LOG...
# Each log must hold at least one CHECK line, or the report is not written.

set -eu -o pipefail
kind=$1
output=$2
commit=$3
shift 3

for log in "$@"; do
  if ! grep -q '^CHECK' "$log"; then
    echo "handoff_report: no CHECK line in $log"
    exit 1
  fi
done

case $kind in
  rules)
    title="Rule report of the routed databases"
    # Result lines, and the table of trunk length off its layers after each.
    extract() { awk '/^CHECK/ {print; table = 0; next} /^trunk length off/ {print; table = 1; next}
                     table && /^  / {print; next} {table = 0}' "$1"; }
    ;;
  power)
    title="Standard-cell power, idle and sustained workload, and clock gating"
    extract() { grep -E '^(CHECK|POWER) ' "$1"; }
    ;;
  *)
    echo "handoff_report: unknown kind $kind"
    exit 1
    ;;
esac

{
  echo "$title"
  echo "Commit $commit, from the project's own checks (make checks) on the final databases."
  for log in "$@"; do
    echo
    echo "---- $(basename "$log")"
    extract "$log"
  done
} > "$output.partial"
mv "$output.partial" "$output"
