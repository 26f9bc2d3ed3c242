#!/usr/bin/env bash
# ============================================================================
# repair_need_fail.sh
# Repair need table run on bad trial tables
# ============================================================================

source flow/scripts/fail_cases.sh
read_options "$@"
require_options bad trials run placed_def final_def spef signoff_report

# A copy of the real trial tables of both modes
copy_trials() {
  local mode
  for mode in placement routed; do
    mkdir -p "$bad/$1/$mode"
    cp "$trials/$mode"/{need,joint,unneeded,removable}.tsv "$bad/$1/$mode/"
  done
}

# repair_need_table CASE
repair_need_table() {
  python3 flow/scripts/repair_need_table.py --run "$run" \
    --placement "$bad/$1/placement" --placed-def "$placed_def" --final "$bad/$1/routed" --final-def "$final_def" \
    --spef "$spef" --signoff-report "$signoff_report" --report "$bad/$1.rpt"
}

rm -rf "$bad"
mkdir -p "$bad"

# ---------------------------------------------------------------- faulty tables
copy_trials cut_line
head -c -40 "$trials/routed/need.tsv" > "$bad/cut_line/routed/need.tsv"

copy_trials garbled
awk -F'\t' -v OFS='\t' 'NR == 3 { $9 = "lots" } { print }' "$trials/placement/need.tsv" \
  > "$bad/garbled/placement/need.tsv"

copy_trials no_joint_trial
awk -F'\t' '$1 != "removable"' "$trials/routed/joint.tsv" > "$bad/no_joint_trial/routed/joint.tsv"

copy_trials missing_table
rm "$bad/missing_table/routed/need.tsv"

# ============================================================================
# Cases
# ============================================================================

expect_failure "repair_need_table need table cut in a line" "cut off in its last line" "$bad/cut_line.log" \
  repair_need_table cut_line
expect_failure "repair_need_table garbled slack" "is not a number" "$bad/garbled.log" \
  repair_need_table garbled
expect_failure "repair_need_table joint trials without the removable set" "not none all unneeded removable" \
  "$bad/no_joint_trial.log" repair_need_table no_joint_trial
expect_failure "repair_need_table missing need table" "missing need table" "$bad/missing_table.log" \
  repair_need_table missing_table

finish repair_need_fail
