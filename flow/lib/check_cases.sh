#!/usr/bin/env bash
# ==============================================================================
# check_cases.sh : show that each check fails on its bad input
# ==============================================================================
# Usage: check_cases.sh CHECK_SCRIPT CASE_DIR SOURCE_ODB STAGE OUT_DIR
# ORFS_RUN holds the command that runs an OpenROAD script in the flow's
# environment ('make ... run'). A case is a .tcl file that damages a copy of
# SOURCE_ODB, or a .sdc file read in place of the flow's constraints. Its
# header names the check that must fail ('# expect: NAME') and any setting
# that it changes ('# env: NAME=VALUE').

set -u
check_script=$1
case_dir=$2
source_odb=$3
stage=$4
out_dir=$5
mkdir -p "$out_dir"

if [ ! -f "$source_odb" ]; then
  echo "check_cases: no database $source_odb"
  exit 1
fi

cases=$(ls "$case_dir"/*.tcl "$case_dir"/*.sdc 2>/dev/null)
if [ -z "$cases" ]; then
  echo "check_cases: no case in $case_dir"
  exit 1
fi

missed=0
for case_file in $cases; do
  name=$(basename "$case_file")
  name=${name%.*}
  expect=$(sed -n 's/^# expect: *//p' "$case_file")
  settings=$(sed -n 's/^# env: *//p' "$case_file")
  if [ -z "$expect" ]; then
    echo "CASE $name: no expected check"
    missed=1
    continue
  fi

  # Damage a copy of the database, or read the case's constraints.
  odb=$source_odb
  sdc=""
  case "$case_file" in
    *.tcl)
      if grep -qv '^#' "$case_file"; then
        odb=$out_dir/$name.odb
        cat > "$out_dir/$name.damage.tcl" <<EOF
read_db $source_odb
source $case_file
write_db $odb
EOF
        if ! $ORFS_RUN RUN_SCRIPT="$out_dir/$name.damage.tcl" RUN_LOG_NAME_STEM=case_${name}_damage \
            > "$out_dir/$name.damage.log" 2>&1; then
          echo "CASE $name: the damage script failed, see $out_dir/$name.damage.log"
          missed=1
          continue
        fi
      fi
      ;;
    *.sdc)
      sdc=$case_file
      ;;
  esac

  env $settings $ORFS_RUN RUN_SCRIPT="$check_script" RUN_LOG_NAME_STEM=case_$name \
    CHECK_ODB="$odb" CHECK_STAGE="$stage" CHECK_SDC="$sdc" $settings > "$out_dir/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^CHECK $expect: FAIL" "$out_dir/$name.log"; then
    echo "CASE $name: $expect failed as it must"
    grep "^CHECK $expect: FAIL" "$out_dir/$name.log" | cut -c1-200
  else
    echo "CASE $name: $expect did not fail (exit $status), see $out_dir/$name.log"
    missed=1
  fi
done

exit $missed
