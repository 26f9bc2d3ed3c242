#!/usr/bin/env bash
# ============================================================================
# check_handoff_fail.sh
# View checks, margin table and cell lists on bad inputs
# ============================================================================

# check_view and view_verdict are shell functions that make exports, the
# same that make check-views runs.

source flow/scripts/fail_cases.sh
read_options "$@"
require_options bad views stages netlist signoff_report margins config build tech slvt_max_pct

views_bad=$bad/views

# bad_view KIND SDC VIEWS LOG
bad_view() {
  check_view "$1" ss "$2" "$3" "$4"
  view_verdict "$4"
}

margin_table() {
  python3 flow/scripts/margin_table.py --margins "$margins" --config "$config" --build "$build" "$@"
}

rm -rf "$bad"
mkdir -p "$views_bad/views" "$bad/stages/3_place" "$bad/stages_floorplan/2_floorplan"

# ---------------------------------------------------------------- views
for view in iqe.lef iqe.v iqe.spef; do
  ln -s "$(realpath -s "$views")/$view" "$views_bad/views/$view"
done
sed 's/pin("axi_arready")/pin("axi_arready_spare")/' "$views/iqe_ss.lib" > "$views_bad/views/iqe_ss.lib"
cp "$views/work/func_source.sdc" "$views_bad/flow_variables.sdc"
sed '0,/{axi_arready}/s//{axi_arready_spare}/' "$views/iqe_func_ss.sdc" > "$views_bad/missing_port.sdc"
{ cat "$views/iqe_func_ss.sdc"; echo 'set_load $::env(PORT_LOAD) [get_ports {axi_arvalid}]'; } \
  > "$views_bad/env_load.sdc"
grep -m1 '^set_input_delay .*-max' "$views/work/func_ss_referenced.sdc" | cat "$views/iqe_func_ss.sdc" - \
  > "$views_bad/reference_pin.sdc"
grep -v '^set_input_delay' "$views/iqe_func_ss.sdc" > "$views_bad/no_input_delays.sdc"

# ---------------------------------------------------------------- stage logs and report
linked=$(realpath -s "$stages")
for stage in 1_synth 2_floorplan 4_cts 5_route 6_final; do
  ln -s "$linked/$stage" "$bad/stages/$stage"
done
grep -v '^worst slack' "$stages/3_place/place.log" > "$bad/stages/3_place/place.log"
for stage in 1_synth 3_place 4_cts 5_route 6_final; do
  ln -s "$linked/$stage" "$bad/stages_floorplan/$stage"
done
grep -v '^floorplan: worst setup slack' "$stages/2_floorplan/floorplan.log" \
  > "$bad/stages_floorplan/2_floorplan/floorplan.log"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1]));
[report["inputs"].__setitem__(path, "0" * 64) for path in report["inputs"] if path.endswith("6_final/iqe.def")];
json.dump(report, open(sys.argv[2], "w"))' "$signoff_report" "$bad/report_other_layout.json"

# ---------------------------------------------------------------- hand-off
echo "rc_fit: wrote $bad/rc_trial.tcl" > "$bad/rc_fit_other.rpt"
sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_SPARE /' "$netlist" > "$bad/unknown_master.v"

# ============================================================================
# Cases
# ============================================================================

expect_logged_failure "views_check SDC of the flow" "is not a constraint command" "$views_bad/flow_variables.log" \
  bad_view sdc "$views_bad/flow_variables.sdc" "$views" "$views_bad/flow_variables.log"
expect_logged_failure "views_check port that the block lacks" "printed:" "$views_bad/missing_port.log" \
  bad_view sdc "$views_bad/missing_port.sdc" "$views" "$views_bad/missing_port.log"
expect_logged_failure "views_check load from a variable" "reads a variable" "$views_bad/env_load.log" \
  bad_view sdc "$views_bad/env_load.sdc" "$views" "$views_bad/env_load.log"
expect_logged_failure "views_check delay against a reference pin" "reference pin" "$views_bad/reference_pin.log" \
  bad_view sdc "$views_bad/reference_pin.sdc" "$views" "$views_bad/reference_pin.log"
expect_logged_failure "views_check inputs without delays" "printed:" "$views_bad/no_input_delays.log" \
  bad_view sdc "$views_bad/no_input_delays.sdc" "$views" "$views_bad/no_input_delays.log"
expect_logged_failure "views_check missing constraints file" "missing constraints file" "$views_bad/missing.log" \
  bad_view sdc "$views_bad/missing.sdc" "$views" "$views_bad/missing.log"
expect_logged_failure "views_check model with a pin renamed" "pins in the LEF only" "$views_bad/model.log" \
  bad_view model none "$views_bad/views" "$views_bad/model.log"

expect_failure "margin_table sign-off of another layout" "did not read this layout" "$bad/margin_layout.log" \
  margin_table --stages "$stages" --signoff-report "$bad/report_other_layout.json" --run bad \
  --out "$bad/margins.txt"
expect_failure "margin_table placement log without its slack" "reports no setup slack" "$bad/margin_place.log" \
  margin_table --stages "$bad/stages" --signoff-report "$signoff_report" --run bad --out "$bad/margins.txt"
expect_failure "margin_table floorplan log without its slack" "reports no setup slack" "$bad/margin_floorplan.log" \
  margin_table --stages "$bad/stages_floorplan" --signoff-report "$signoff_report" --run bad --out "$bad/margins.txt"

expect_failure "cell_lists missing netlist" "missing input" "$bad/cell_lists.log" \
  tclsh flow/scripts/cell_lists.tcl "$tech" "$bad/missing.v" "$slvt_max_pct" "$bad/cells"
expect_failure "cell_lists instance of an unknown master" "neither a standard cell nor a macro" \
  "$bad/cell_lists_master.log" \
  tclsh flow/scripts/cell_lists.tcl "$tech" "$bad/unknown_master.v" "$slvt_max_pct" "$bad/cells_master"

expect_failure "kit-handoff RC report of another table" "is not the report of" "$bad/kit.log" \
  make --no-print-directory kit-handoff HANDOFF_DIR="$bad/handoff" RC_FIT_REPORT="$bad/rc_fit_other.rpt"

finish check_handoff_fail
