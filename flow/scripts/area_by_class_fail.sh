#!/usr/bin/env bash
# ============================================================================
# area_by_class_fail.sh
# Area by path class run on bad cell tables
# ============================================================================

source flow/scripts/fail_cases.sh
read_options "$@"
require_options bad tech table def

[ -s "$table" ] || { echo "area_by_class_fail: FAILED missing cell table $table, run area-by-class first"; exit 1; }

# area_by_class CASE: the real table before, the faulty one after
area_by_class() {
  python3 flow/scripts/area_by_class.py --tech "$tech" --before "real=$table" --before-def "$def" \
    --after "$1=$bad/$1.tsv" --after-def "$def" --report "$bad/$1.rpt"
}

rm -rf "$bad"
mkdir -p "$bad"

# ---------------------------------------------------------------- faulty tables
rows=$(wc -l < "$table")

head -n $((rows - 1)) "$table" > "$bad/cut_trailer.tsv"

{ head -n $((rows / 2)) "$table"; sed -n "$((rows / 2 + 1))p" "$table" | cut -c1-12; } > "$bad/cut_line.tsv"

awk -F'\t' -v OFS='\t' '!done && $3 != "" && NR > 1 { $3 = "tight"; done = 1 } { print }' "$table" \
  > "$bad/garbled.tsv"

awk -F'\t' '!done && $2 ~ /^INVx/ { done = 1; next } { print }' "$table" > "$bad/dropped_row.tsv"

# The row goes and the closing row is counted again, so that only the DEF
# can tell.
awk -F'\t' '!done && $2 ~ /^INVx/ && $3 == "" { done = 1; next }
  /^# end / { split($0, words, " "); sub(/^# end [0-9]+ /, "# end " (words[3] - 1) " ") } { print }' "$table" \
  > "$bad/dropped_recounted.tsv"

awk -F'\t' -v OFS='\t' '!done && $2 ~ /^INVx1_/ { sub(/^INVx1_/, "INVx2_", $2); done = 1 } { print }' "$table" \
  > "$bad/other_master.tsv"

# ============================================================================
# Cases
# ============================================================================

expect_failure "area_by_class table without its closing row" "has no closing row" "$bad/cut_trailer.log" \
  area_by_class cut_trailer
expect_failure "area_by_class table cut in a line" "unparsed row" "$bad/cut_line.log" \
  area_by_class cut_line
expect_failure "area_by_class garbled slack" "slack is not a number" "$bad/garbled.log" \
  area_by_class garbled
expect_failure "area_by_class row dropped" "where its closing row counts" "$bad/dropped_row.log" \
  area_by_class dropped_row
expect_failure "area_by_class row dropped and recounted" "does not match the .* components" \
  "$bad/dropped_recounted.log" area_by_class dropped_recounted
expect_failure "area_by_class cell of another master" "1 of another master" "$bad/other_master.log" \
  area_by_class other_master
expect_failure "area_by_class missing table" "missing cell table" "$bad/missing_table.log" \
  area_by_class missing_table

finish area_by_class_fail
