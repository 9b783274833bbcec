#!/usr/bin/env bash
# ------------------------------------------------------------------
# power_breakdown_bad.sh    Power breakdown against broken inputs
# ------------------------------------------------------------------

set -u

if [ $# -lt 2 ]; then
  echo "usage: power_breakdown_bad.sh SIGNOFF_DIR BREAKDOWN_OPTIONS..."
  echo "(the partition's sign-off folder, then the options of power_breakdown.py for it but --activity,"
  echo " --signoff and --work)"
  echo "TEST FAIL"
  exit 1
fi
signoff=$1
shift
for file in "$signoff/activity/activity.tcl" "$signoff/report.json"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "TEST FAIL"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# run_breakdown case activity report [more options]
run_breakdown() {
  local case=$1 activity=$2 report=$3
  shift 3
  python3 scripts/power_breakdown.py "$@" --workload "$case" --activity "$activity" --signoff "$report" \
    --work "$work/$case" >"$work/$case.log" 2>&1
}

# expect_failure case row words: the row must fail and name the words
expect_failure() {
  local case=$1 row=$2 words=$3
  if ! grep -qx "POWER BREAKDOWN FAIL" "$work/$case.log" || ! grep -Eq "^$row +FAIL" "$work/$case.log"; then
    echo "$case: '$row' does not fail"
    tail -n 8 "$work/$case.log"
    failures=$((failures + 1))
  elif ! grep -E "^$row +FAIL" "$work/$case.log" | grep -q -- "$words"; then
    echo "$case: '$row' fails, but without '$words'"
    grep -E "^$row " "$work/$case.log"
    failures=$((failures + 1))
  else
    echo "$case: fails in '$row': $(grep -E "^$row +FAIL" "$work/$case.log" | sed -E 's/^.*FAIL +//')"
  fi
}

# ------------------------------------------------------------------
# Clean inputs
# ------------------------------------------------------------------

run_breakdown clean "$signoff/activity/activity.tcl" "$signoff/report.json" "$@"
if ! grep -qx "POWER BREAKDOWN PASS" "$work/clean.log"; then
  echo "clean: the breakdown does not pass, so no broken copy can be judged"
  tail -n 12 "$work/clean.log"
  echo "TEST FAIL"
  exit 1
fi
echo "clean: $(grep -E '^own cells against sign-off' "$work/clean.log")"

# ------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------

# Sign-off's figure 1% higher than the cells give, on the clean tables
python3 - "$signoff/report.json" "$work/high.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
    figure = report["figures"][name]
    if isinstance(figure, dict):
        figure["value"] *= 1.01
    else:
        report["figures"][name] = figure * 1.01
json.dump(report, open(sys.argv[2], "w"))
PYTHON
cp -r "$work/clean" "$work/high_figure"
run_breakdown high_figure "$signoff/activity/activity.tcl" "$work/high.json" "$@" --keep
expect_failure high_figure "own cells against sign-off" "against"

# The activity of one calibration SRAM's pins is lost.
grep -v 'g_channel\\\[2\\\]\.u_calib\.u_ram\.u_mem\.' "$signoff/activity/activity.tcl" >"$work/partial.tcl"
if cmp -s "$signoff/activity/activity.tcl" "$work/partial.tcl"; then
  echo "partial_activity: the edit changed nothing"
  failures=$((failures + 1))
else
  run_breakdown partial_activity "$work/partial.tcl" "$signoff/report.json" "$@"
  expect_failure partial_activity "wfc_quad activity typ_1p20V_25C" "pins without the workload's activity, first g_channel"
fi

# The timer cannot start.
run_breakdown no_timer "$signoff/activity/activity.tcl" "$signoff/report.json" "$@" --timer "$work/no-such-timer"
expect_failure no_timer "breakdown ran" "could not start"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
