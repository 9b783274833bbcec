#!/usr/bin/env bash
# ------------------------------------------------------------------
# flat_timing_bad.sh    Flat timing check against broken inputs
# ------------------------------------------------------------------

set -u

if [ $# -ne 6 ]; then
  echo "usage: flat_timing_bad.sh TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC TIMER"
  echo "(SPEF paths with {corner} or {role} in place of the corner)"
  echo "TEST FAIL"
  exit 1
fi
top_netlist=$1
partition_netlist=$2
top_parasitics=$3
partition_parasitics=$4
sdc=$5
timer=$6

for file in "$top_netlist" "$partition_netlist" "$sdc"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "TEST FAIL"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# run_check case top partition top_spef partition_spef sdc timer
run_check() {
  python3 scripts/flat_timing.py --top-netlist "$2" --partition-netlist "$3" --top-parasitics "$4" \
    --partition-parasitics "$5" --sdc "$6" --timer "$7" --modes func --corners slow fast \
    --work "$work/$1" >"$work/$1.log" 2>&1
}

# worst case row: the slack that a row gives
worst() {
  grep -E "^$2 " "$work/$1.log" | sed -nE 's/.*worst (-?[0-9.]+) ns.*/\1/p'
}

# expect_failure case row words: the row must fail and name the words
expect_failure() {
  local case=$1 row=$2 words=$3
  if ! grep -qx "FLAT TIMING FAIL" "$work/$case.log" || ! grep -Eq "^$row +FAIL" "$work/$case.log"; then
    echo "$case: '$row' does not fail"
    grep -E "^$row " "$work/$case.log"
    failures=$((failures + 1))
  elif ! grep -E "^$row +FAIL" "$work/$case.log" | grep -q -- "$words"; then
    echo "$case: '$row' fails, but without '$words'"
    grep -E "^$row " "$work/$case.log"
    failures=$((failures + 1))
  else
    echo "$case: fails in '$row': $(grep -E "^$row +FAIL" "$work/$case.log" | sed -E 's/^.*FAIL +//')"
  fi
}

# expect_worse case row: the row fails with a slack at least 1 ns below the clean run's
expect_worse() {
  local case=$1 row=$2 clean bad
  clean=$(worst clean "$row")
  bad=$(worst "$case" "$row")
  if ! grep -Eq "^$row +FAIL" "$work/$case.log"; then
    echo "$case: '$row' does not fail"
    failures=$((failures + 1))
  elif [ -z "$clean" ] || [ -z "$bad" ] || ! awk -v clean="$clean" -v bad="$bad" 'BEGIN { exit !(bad <= clean - 1.0) }'; then
    echo "$case: '$row' gives ${bad:-nothing} ns against ${clean:-nothing} ns on the clean inputs"
    failures=$((failures + 1))
  else
    echo "$case: fails in '$row': worst $bad ns, against $clean ns on the clean inputs"
  fi
}

# ------------------------------------------------------------------
# Clean inputs, for the slacks that the broken copies are held to
# ------------------------------------------------------------------

run_check clean "$top_netlist" "$partition_netlist" "$top_parasitics" "$partition_parasitics" "$sdc" "$timer"
if ! grep -Eq "^func slow setup +(pass|FAIL) +worst" "$work/clean.log"; then
  echo "clean: no slack, so no broken copy can be judged"
  cat "$work/clean.log"
  echo "TEST FAIL"
  exit 1
fi
echo "clean: $(tail -n 1 "$work/clean.log"), setup $(worst clean 'func slow setup') ns, hold $(worst clean 'func fast hold') ns"

# ------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------

# clk at a tenth of its period
sed -E 's/^( *set clk_period +)9\.71/\10.971/' "$sdc" >"$work/short_period.sdc"
if cmp -s "$sdc" "$work/short_period.sdc"; then
  echo "short_period: the edit changed nothing"
  failures=$((failures + 1))
else
  run_check short_period "$top_netlist" "$partition_netlist" "$top_parasitics" "$partition_parasitics" \
    "$work/short_period.sdc" "$timer"
  expect_worse short_period "func slow setup"
fi

# A hold uncertainty far beyond any clock tree
sed -E 's/^(set_clock_uncertainty -hold +)0\.05/\15.0/' "$sdc" >"$work/hold_margin.sdc"
if cmp -s "$sdc" "$work/hold_margin.sdc"; then
  echo "hold_margin: the edit changed nothing"
  failures=$((failures + 1))
else
  run_check hold_margin "$top_netlist" "$partition_netlist" "$top_parasitics" "$partition_parasitics" \
    "$work/hold_margin.sdc" "$timer"
  expect_worse hold_margin "func fast hold"
fi

# The partition's parasitics are missing.
run_check no_partition_spef "$top_netlist" "$partition_netlist" "$top_parasitics" "$work/empty/{corner}.spef" "$sdc" \
  "$timer"
expect_failure no_partition_spef "func slow parasitics" "u_quad0 ($work/empty/"

# One net of the top loses its parasitics.
python3 - "$top_parasitics" "$work/dropped" <<'PYTHON'
import re
import sys
from pathlib import Path

template, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
for corner, role in (("slow_1p08V_125C", "slow"), ("fast_1p32V_m40C", "fast")):
    text = Path(template.format(corner=corner, role=role)).read_text()
    text = re.sub(r"^\*D_NET .*?^\*END\n", "", text, count=1, flags=re.M | re.S)
    (folder / f"{corner}.spef").write_text(text)
PYTHON
run_check dropped_net "$top_netlist" "$partition_netlist" "$work/dropped/{corner}.spef" "$partition_parasitics" "$sdc" \
  "$timer"
expect_failure dropped_net "func slow parasitics" "1 drivers without parasitics"

# The partition netlist is missing.
run_check no_netlist "$top_netlist" "$work/none.v" "$top_parasitics" "$partition_parasitics" "$sdc" "$timer"
expect_failure no_netlist "check ran" "no partition netlist"

# The timer cannot start.
run_check no_timer "$top_netlist" "$partition_netlist" "$top_parasitics" "$partition_parasitics" "$sdc" \
  "$work/no-such-timer"
expect_failure no_timer "check ran" "could not start"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
