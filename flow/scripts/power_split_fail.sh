#!/usr/bin/env bash
# ============================================================================
# power_split_fail.sh
# Power split run on bad tables and reports
# ============================================================================

source flow/scripts/fail_cases.sh
read_options "$@"
require_options bad signoff config limits

signoff=$(realpath -s "$signoff")
table=$signoff/power/instances.tsv

# A run folder that links the real report and layout
run_folder() {
  mkdir -p "$bad/$1/power" "$bad/$1/layout"
  ln -sf "$signoff/report.json" "$bad/$1/report.json"
  ln -sf "$signoff/layout/final.def" "$bad/$1/layout/final.def"
}

# power_split CASE [OPTION...]
power_split() {
  local name=$1
  shift
  python3 flow/scripts/power_split.py --config "$config" --signoff "$bad/$name" "$@" --report "$bad/$name.rpt"
}

rm -rf "$bad"
mkdir -p "$bad"

# ---------------------------------------------------------------- faulty tables
run_folder cut_line
{ head -n 50000 "$table"; sed -n '50001p' "$table" | cut -c1-30 | tr -d '\n'; } > "$bad/cut_line/power/instances.tsv"

run_folder cut_rows
head -n 50000 "$table" > "$bad/cut_rows/power/instances.tsv"

run_folder garbled
awk -F'\t' -v OFS='\t' 'NR == 40000 { $5 = "lots" } { print }' "$table" > "$bad/garbled/power/instances.tsv"

run_folder no_leakage
cut -f1-4,6 "$table" > "$bad/no_leakage/power/instances.tsv"

run_folder foreign_cell
awk -F'\t' -v OFS='\t' '!done && $2 ~ /^AO32x1_/ { $2 = "NAND2_X1"; done = 1 } { print }' "$table" \
  > "$bad/foreign_cell/power/instances.tsv"

run_folder macro_raised
awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g '!done && $2 ~ /^fakeram/ { $3 += 0.001; $6 += 0.001; done = 1 } { print }' \
  "$table" > "$bad/macro_raised/power/instances.tsv"

run_folder missing_table

# ---------------------------------------------------------------- faulty report and configuration
run_folder no_power_check
ln -sf "$table" "$bad/no_power_check/power/instances.tsv"
rm "$bad/no_power_check/report.json"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["power"];
json.dump(report, open(sys.argv[2], "w"))' "$signoff/report.json" "$bad/no_power_check/report.json"

awk '/^\[power.macro_mw\]/ { skip = 1 } skip && /^$/ { skip = 0 } !skip { print }' "$limits" \
  > "$bad/limits_no_macro_power.toml"
run_folder no_macro_power
ln -sf "$table" "$bad/no_macro_power/power/instances.tsv"
sed "s|\"$limits\"|\"$bad/limits_no_macro_power.toml\"|" "$config" > "$bad/no_macro_power.toml"

# ============================================================================
# Cases
# ============================================================================

expect_failure "power_split table cut in a line" "fields where the header has" "$bad/cut_line.log" \
  power_split cut_line
expect_failure "power_split table cut at a line end" "lacks .* instances of" "$bad/cut_rows.log" \
  power_split cut_rows
expect_failure "power_split garbled leakage" "is not a number" "$bad/garbled.log" \
  power_split garbled
expect_failure "power_split table without leakage" "has no column leakage_w" "$bad/no_leakage.log" \
  power_split no_leakage
expect_failure "power_split cell of no kit" "kind is unknown" "$bad/foreign_cell.log" \
  power_split foreign_cell
expect_failure "power_split macro raised by 1 mW" "does not add up" "$bad/macro_raised.log" \
  power_split macro_raised
expect_failure "power_split missing table" "missing instance table" "$bad/missing_table.log" \
  power_split missing_table
expect_failure "power_split report without its power check" "has no power check" "$bad/no_power_check.log" \
  power_split no_power_check
expect_failure "power_split configuration without macro power" "macro_power_mw .* against" "$bad/no_macro_power.log" \
  power_split no_macro_power --config "$bad/no_macro_power.toml"

finish power_split_fail
