# ============================================================================
# fail_cases.sh
# Options and verdicts of the bad-input cases
# ============================================================================

# Sourced by the scripts of the *-fail targets. The layout and OpenROAD runs
# (run_layout, run_layout_hook, run_openroad) are shell functions that make
# exports, so that the tools' command lines stay in the make includes.

set -euo pipefail

passes=0
misses=0

# ---------------------------------------------------------------- options
# Each --some-name VALUE becomes the variable some_name.
read_options() {
  while [ $# -gt 0 ]; do
    case $1 in
      --?*)
        [ $# -ge 2 ] || { echo "$(basename "$0"): $1 has no value" >&2; exit 1; }
        printf -v "$(tr - _ <<< "${1#--}")" %s "$2"
        shift 2 ;;
      *)
        echo "$(basename "$0"): unexpected argument $1" >&2
        exit 1 ;;
    esac
  done
}

require_options() {
  local name
  for name in "$@"; do
    [ -n "${!name:-}" ] || { echo "$(basename "$0"): give --${name//_/-}" >&2; exit 1; }
  done
}

# ---------------------------------------------------------------- verdicts
# A case passes when its command fails and the log holds the pattern.
judge() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -eq 0 ]; then
    echo "check_scripts_fail: $name did not fail"
    misses=$((misses + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "check_scripts_fail: $name failed as expected: $(grep -m1 -- "$pattern" "$log")"
    passes=$((passes + 1))
  else
    echo "check_scripts_fail: $name failed without the expected message '$pattern'"
    tail -5 "$log" || true
    misses=$((misses + 1))
  fi
}

# expect_failure NAME PATTERN LOG COMMAND...
# The command's output goes to the log.
expect_failure() {
  local name=$1 pattern=$2 log=$3 status=0
  shift 3
  ( "$@" ) > "$log" 2>&1 || status=$?
  judge "$name" "$pattern" "$log" "$status"
}

# expect_logged_failure NAME PATTERN LOG COMMAND...
# The command writes the log itself, as the tool runs do, and its own
# output is dropped.
expect_logged_failure() {
  local name=$1 pattern=$2 log=$3 status=0
  shift 3
  ( "$@" ) > /dev/null 2>&1 || status=$?
  judge "$name" "$pattern" "$log" "$status"
}

# finish TARGET prints the count and fails on any miss.
finish() {
  echo "$1: $passes passed, $misses failed"
  [ "$misses" -eq 0 ]
}
