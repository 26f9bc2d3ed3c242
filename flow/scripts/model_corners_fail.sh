#!/usr/bin/env bash
# ============================================================================
# model_corners_fail.sh
# Corner check of the timing models on faulty copies
# ============================================================================

source flow/scripts/fail_cases.sh
read_options "$@"
require_options bad views

# model_corners CASE SS TT FF
model_corners() {
  python3 flow/scripts/model_corners.py --ss "$2" --tt "$3" --ff "$4" --report "$bad/$1.rpt"
}

rm -rf "$bad"
mkdir -p "$bad"

# ---------------------------------------------------------------- faulty models
# The fast model with the slow clock-to-output, as a session with several
# corners loaded writes it, a model cut off halfway, and a fast model whose
# axi_arvalid arcs name another clock
sed 's/iqe_top_ss/iqe_top_ff/' "$views/iqe_ss.lib" > "$bad/slow_as_fast.lib"
head -c "$(( $(stat -c %s "$views/iqe_ff.lib") / 2 ))" "$views/iqe_ff.lib" > "$bad/cut.lib"
awk '/^ *pin\(/ { inside = /"axi_arvalid"/ } inside && /related_pin/ { sub(/"clk"/, "\"ring_clk\"") } { print }' \
  "$views/iqe_ff.lib" > "$bad/other_arc.lib"

# ============================================================================
# Cases
# ============================================================================

expect_failure "model_corners fast model with the slow delays" "do not fall from SS to TT to FF" \
  "$bad/slow_as_fast.log" model_corners slow_as_fast "$views/iqe_ss.lib" "$views/iqe_tt.lib" "$bad/slow_as_fast.lib"
expect_failure "model_corners model cut off" "was cut off" \
  "$bad/cut.log" model_corners cut "$views/iqe_ss.lib" "$views/iqe_tt.lib" "$bad/cut.lib"
expect_failure "model_corners fast model with other arcs" "lists other clock-to-output arcs" \
  "$bad/other_arc.log" model_corners other_arc "$views/iqe_ss.lib" "$views/iqe_tt.lib" "$bad/other_arc.lib"
expect_failure "model_corners missing model" "missing timing model" \
  "$bad/missing.log" model_corners missing "$views/iqe_ss.lib" "$views/iqe_tt.lib" "$bad/none.lib"

finish model_corners_fail
