#!/usr/bin/env bash
# ------------------------------------------------------------------
# power_targets_bad.sh    Power target check against broken breakdowns
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
top_workload="top's workload"

# breakdown file own q0 q1 q2 q3 block [level] [workload]
breakdown() {
  python3 -c '
import json, sys
out, own, q0, q1, q2, q3, block, level, workload = sys.argv[1:]
parts = dict(zip(["u_quad0", "u_quad1", "u_quad2", "u_quad3"], map(float, [q0, q1, q2, q3])))
json.dump({"level": level, "workload": workload, "own_mw": float(own),
           "partitions_in_top_mw": parts, "in_top_workload_mw": float(block)}, open(out, "w"))
' "$1" "$2" "$3" "$4" "$5" "$6" "$7" "${8:-wfc_top}" "${9:-$top_workload}"
}

# expect name pass|fail file
expect() {
  python3 scripts/power_targets.py --breakdown "$3" >"$work/$1.log" 2>&1
  status=$?
  # The last line is the verdict that the sign-off summary reads.
  verdict=$(tail -n 1 "$work/$1.log")
  if [ "$verdict" != "POWER TARGETS PASS" ] && [ "$verdict" != "POWER TARGETS FAIL" ]; then
    echo "WRONG $1: last line '$verdict' is no verdict"
    failures=$((failures + 1))
  elif { [ "$2" = pass ] && [ $status -eq 0 ]; } || { [ "$2" = fail ] && [ $status -ne 0 ]; }; then
    echo "ok    $1 ($2)"
  else
    echo "WRONG $1: expected $2, exit $status"
    sed 's/^/      /' "$work/$1.log"
    failures=$((failures + 1))
  fi
}

breakdown "$work/good.json" 12.0 9.0 9.0 9.0 9.0 48.0
expect good pass "$work/good.json"

breakdown "$work/own_high.json" 16.5 9.0 9.0 9.0 9.0 52.5
expect own_high fail "$work/own_high.json"

breakdown "$work/block_high.json" 12.0 11.0 11.0 11.0 11.0 56.0
expect block_high fail "$work/block_high.json"

breakdown "$work/sum_wrong.json" 12.0 9.0 9.0 9.0 9.0 40.0
expect sum_wrong fail "$work/sum_wrong.json"

cat >"$work/missing_quad.json" <<JSON
{"level": "wfc_top", "workload": "top's workload", "own_mw": 12.0,
 "partitions_in_top_mw": {"u_quad0": 9.0, "u_quad1": 9.0, "u_quad2": 9.0}, "in_top_workload_mw": 39.0}
JSON
expect missing_quad fail "$work/missing_quad.json"

breakdown "$work/zero.json" 0.0 9.0 9.0 9.0 9.0 36.0
expect zero_own fail "$work/zero.json"

breakdown "$work/level.json" 12.0 9.0 9.0 9.0 9.0 48.0 wfc_quad
expect other_level fail "$work/level.json"

breakdown "$work/workload.json" 12.0 9.0 9.0 9.0 9.0 48.0 wfc_top "own workload"
expect other_workload fail "$work/workload.json"

expect no_file fail "$work/none.json"

echo "not json" >"$work/text.json"
expect not_json fail "$work/text.json"

if [ $failures -gt 0 ]; then
  echo "TEST FAIL"
  exit 1
fi
echo "TEST PASS"
