#!/usr/bin/env bash
# ============================================================================
# check_scripts_fail.sh
# Check scripts run on bad inputs
# ============================================================================

source flow/scripts/fail_cases.sh
read_options "$@"
require_options bad platform_rc rc_table rc_nets rc_odb rc_def synth_net synth_sdc sdc_func \
  place_def place_odb final_def final_odb cts_endpoints signoff signoff_timing

rm -rf "$bad"
mkdir -p "$bad"

# ---------------------------------------------------------------- RC tables and wires
grep -v '^set_layer_rc -layer M4 ' "$platform_rc" > "$bad/rc_no_m4.tcl"
head -n 2000 "$rc_nets" > "$bad/nets_cut.tsv"
FLOW_ROUTED=$rc_odb FLOW_RC=$platform_rc FLOW_SDC=$synth_sdc FLOW_OUT=$bad/wires.tsv \
  run_layout flow/scripts/net_wires.tcl "$bad/net_wires.log"
sed '3s/\t[0-9.]*$/\tlots/' "$bad/wires.tsv" > "$bad/wires_garbled.tsv"
grep -v '^set layer_crowding' "$rc_table" > "$bad/rc_plain.tcl"
echo 'set layer_crowding {M2 0.6 1.7 M3 0.5}' >> "$bad/rc_plain.tcl"

# ---------------------------------------------------------------- sign-off timing and report
grep -v '^end$' "$signoff_timing" > "$bad/signoff_cut.tsv"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["inputs"][sys.argv[2]] = "0" * 64;
json.dump(report, open(sys.argv[3], "w"))' "$signoff/report.json" "$final_def" "$bad/report_other_layout.json"
awk -F'\t' -v OFS='\t' 'NR > 1 && !/^#/ { $3 += 30 } { print }' "$cts_endpoints" > "$bad/endpoints_shifted.tsv"
for corner in func/SS func/FF shift/SS shift/FF; do
  mkdir -p "$bad/signoff_cut_run/timing/$corner"
  ln -sf "$(realpath "$signoff/timing/$corner/sta.tsv")" "$bad/signoff_cut_run/timing/$corner/sta.tsv"
done
rm "$bad/signoff_cut_run/timing/func/FF/sta.tsv"
grep -v '^end$' "$signoff/timing/func/FF/sta.tsv" > "$bad/signoff_cut_run/timing/func/FF/sta.tsv"

# ---------------------------------------------------------------- layout and hold tables
awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && /^ *- / && ++seen == 10 { next } { print }' \
  "$place_def" > "$bad/components_cut.def"
for table in hold_garbled hold_garbled_shift hold_garbled_ss hold_garbled_ss_shift; do
  printf 'corner\tmode\tchain\tclass\tbuffers\tendpoint\tstartpoint\tslack\thold_time\tlaunch_clock\tcapture_clock\tcrpr\tdata_delay\tbuffer_delay\n' \
    > "$bad/$table.tsv"
done
printf 'ff\tfunc\thold1\ta scan input\t1\tr2/SI\tr1/QN\t2O.5\t9.8\t110.0\t120.0\t-8.0\t40.0\t15.0\n' \
  >> "$bad/hold_garbled.tsv"

# ============================================================================
# Cases
# ============================================================================

FLOW_DEF=$bad/missing.def FLOW_OUT=$bad/nets.tsv \
  expect_logged_failure "net_parasitics missing DEF" "no routed DEF" "$bad/net_parasitics.log" \
  run_openroad flow/scripts/net_parasitics.tcl "$bad/net_parasitics.log"

FLOW_ROUTED=$rc_odb FLOW_RC=$bad/rc_no_m4.tcl FLOW_SDC=$synth_sdc FLOW_OUT=$bad/wires_rc.tsv \
  expect_logged_failure "net_wires RC table without M4" "gives no values for M4" "$bad/net_wires_rc.log" \
  run_layout flow/scripts/net_wires.tcl "$bad/net_wires_rc.log"

expect_failure "rc_fit cut extraction table" "was cut off" "$bad/rc_fit.log" \
  python3 flow/scripts/rc_fit.py --wires "$bad/wires.tsv" --extracted "$bad/nets_cut.tsv" \
  --platform "$platform_rc" --checkpoint "$rc_def" --out "$bad/rc_fitted.tcl"

expect_failure "rc_fit RC table without M4" "gives no values for M4" "$bad/rc_fit_rc.log" \
  python3 flow/scripts/rc_fit.py --wires "$bad/wires.tsv" --extracted "$rc_nets" \
  --platform "$bad/rc_no_m4.tcl" --checkpoint "$rc_def" --out "$bad/rc_fitted.tcl"

expect_failure "wirecap_check garbled estimate" "is not a number" "$bad/wirecap.log" \
  python3 flow/scripts/wirecap_check.py --wires "$bad/wires_garbled.tsv" --extracted "$rc_nets" \
  --report "$bad/wirecap.rpt"

FLOW_CTS=$bad/missing.odb FLOW_SDC=$synth_sdc FLOW_RC=$platform_rc FLOW_OUT=$bad/endpoints.tsv \
  expect_logged_failure "endpoint_slack missing CTS database" "missing input" "$bad/endpoint_slack.log" \
  run_layout flow/scripts/endpoint_slack.tcl "$bad/endpoint_slack.log"

expect_failure "slack_check layout that sign-off did not read" "did not read" "$bad/slack_layout.log" \
  python3 flow/scripts/slack_check.py --estimated "$cts_endpoints" --signoff "$signoff_timing" \
  --layout "$final_def" --signoff-report "$bad/report_other_layout.json" --report "$bad/slack.rpt"

expect_failure "slack_check cut sign-off timing" "cut off" "$bad/slack_cut.log" \
  python3 flow/scripts/slack_check.py --estimated "$cts_endpoints" --signoff "$bad/signoff_cut.tsv" \
  --report "$bad/slack.rpt"

SLACK_WITHIN_PS=20 \
  expect_failure "slack_check bar of 20 ps on slack 30 ps off" "FAIL .* within" "$bad/slack_bar.log" \
  python3 flow/scripts/slack_check.py --estimated "$cts_endpoints" --standin "$bad/endpoints_shifted.tsv" \
  --report "$bad/slack.rpt"

FLOW_CHECKPOINT=$place_odb FLOW_STAGE=3_place FLOW_SLVT_MAX_PCT=0.1 FLOW_OUT=$bad/counts.tsv \
  expect_logged_failure "design_counts SLVT bar of 0.1%" "FAIL SLVT share" "$bad/counts.log" \
  run_layout flow/scripts/design_counts.tcl "$bad/counts.log"

FLOW_CHECKPOINT=$bad/missing.odb FLOW_STAGE=missing FLOW_SLVT_MAX_PCT=35 FLOW_OUT=$bad/counts_missing.tsv \
  expect_logged_failure "design_counts missing checkpoint" "no checkpoint" "$bad/counts_missing.log" \
  run_layout flow/scripts/design_counts.tcl "$bad/counts_missing.log"

FLOW_DEF=$final_def FLOW_SPEF=$bad/missing.spef FLOW_SDC=$sdc_func FLOW_OUT=$bad/clock.tsv \
  expect_logged_failure "clock_report missing SPEF" "missing input" "$bad/clock_report.log" \
  run_openroad flow/scripts/clock_report.tcl "$bad/clock_report.log"

expect_failure "instance_kinds DEF with a component left out" "declares" "$bad/instance_kinds.log" \
  python3 flow/scripts/instance_kinds.py --netlist "$synth_net" --stage "cut=$bad/components_cut.def" \
  --report "$bad/instance_kinds.rpt"

FLOW_ROUTED=$rc_odb FLOW_RC=$platform_rc FLOW_SDC=$synth_sdc FLOW_OUT=$bad/wires_hook.tsv \
  expect_logged_failure "net_wires without the estimate hook" "no estimate hook" "$bad/net_wires_hook.log" \
  run_layout_hook flow/scripts/net_wires.tcl "$bad/net_wires_hook.log" "$bad/missing_hook.tcl"

expect_failure "rc_fit table with crowding factors not in threes" "not in threes" "$bad/rc_fit_crowding.log" \
  python3 flow/scripts/rc_fit.py --wires "$bad/wires.tsv" --extracted "$rc_nets" \
  --platform "$bad/rc_plain.tcl" --checkpoint "$rc_def" --out "$bad/rc_fitted.tcl"

expect_failure "worst_paths cut sign-off timing" "cut off" "$bad/worst_paths.log" \
  python3 flow/scripts/worst_paths.py --signoff "$bad/signoff_cut_run" --report "$bad/worst_paths.rpt"

FLOW_FINAL=$final_odb FLOW_SPEF=$bad/missing.spef FLOW_CORNER=ff FLOW_MODE=func FLOW_SDC=$sdc_func \
FLOW_OUT=$bad/hold_chains.tsv \
  expect_logged_failure "hold_chains missing SPEF" "missing input" "$bad/hold_chains.log" \
  run_layout flow/scripts/hold_chains.tcl "$bad/hold_chains.log"

expect_failure "hold_report garbled slack" "cannot be parsed" "$bad/hold_report.log" \
  python3 flow/scripts/hold_report.py --run bad --table "ff:func=$bad/hold_garbled.tsv" \
  --table "ff:shift=$bad/hold_garbled_shift.tsv" --table "ss:func=$bad/hold_garbled_ss.tsv" \
  --table "ss:shift=$bad/hold_garbled_ss_shift.tsv" --report "$bad/hold.rpt"

finish check_scripts_fail
