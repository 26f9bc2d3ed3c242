#!/usr/bin/env bash
# ============================================================================
# margin_table_fail.sh
# Margin table run on mismatched sign-off inputs
# ============================================================================

source flow/scripts/fail_cases.sh
read_options "$@"
require_options bad stages signoff_report margins config build

# margin_table CASE STAGES REPORT
margin_table() {
  python3 flow/scripts/margin_table.py --margins "$margins" --config "$config" --build "$build" \
    --stages "$2" --signoff-report "$3" --run bad --out "$bad/$1.txt"
}

rm -rf "$bad"
mkdir -p "$bad/stages/6_final"

# ---------------------------------------------------------------- mismatched inputs
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["name"] += "_spare";
json.dump(report, open(sys.argv[2], "w"))' "$signoff_report" "$bad/report_other_config.json"

python3 -c 'import json, sys; report = json.load(open(sys.argv[1]));
report["inputs"] = {path.replace("/6_final/", "/6_final_spare/"): digest for path, digest in report["inputs"].items()};
json.dump(report, open(sys.argv[2], "w"))' "$signoff_report" "$bad/report_other_place.json"

ln -s "$(realpath -s "$stages")/5_route/iqe.def" "$bad/stages/6_final/iqe.def"

# ============================================================================
# Cases
# ============================================================================

expect_failure "margin_table report of another configuration" "is a sign-off run of configuration" \
  "$bad/other_config.log" margin_table other_config "$stages" "$bad/report_other_config.json"
expect_failure "margin_table report with its final DEF at another place" "does not name the layout" \
  "$bad/other_place.log" margin_table other_place "$stages" "$bad/report_other_place.json"
expect_failure "margin_table stage folder of another layout" "signs off the layout" \
  "$bad/other_stages.log" margin_table other_stages "$bad/stages" "$signoff_report"

finish margin_table_fail
