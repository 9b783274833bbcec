#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_check_bad.sh    Hand-off read-back check against broken views
# ------------------------------------------------------------------

set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: handoff_check_bad.sh PARTITION_HANDOFF_FOLDER TIMER [CELL_LIBERTY_FOLDER]"
  echo "TEST FAIL"
  exit 1
fi
views=$1
timer=$2
cell_libs=()
if [ $# -eq 3 ]; then
  cell_libs=(--cell-libs "$3")
fi
design=wfc_quad

for file in "$views/${design}_func_slow.sdc" "$views/${design}_physical.v" "$views/${design}_func_slow.lib" "$views/${design}_slow.latency"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "TEST FAIL"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# copy_views case: a folder of links to the clean views, for one file to be replaced
copy_views() {
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$work/$1/$(basename "$file")"
  done
}

# run_check case timer [options]: a broken case runs only the sessions it needs
run_check() {
  local case=$1 use=$2
  shift 2
  python3 scripts/handoff_check.py --design $design --views "$work/$case" --unread scan_mode --held shift:scan_en \
    "${cell_libs[@]}" --timer "$use" --work "$work/$case.work" "$@" >"$work/$case.log" 2>&1
}

# expect_failure case row words: the row must fail and name the words
expect_failure() {
  local case=$1 row=$2 words=$3
  if ! grep -qx "HANDOFF CHECK FAIL" "$work/$case.log" || ! grep -Eq "^$row +FAIL" "$work/$case.log"; then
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

# replace case file: the case's copy of a view, from standard input
replace() {
  rm -f "$work/$1/$2"
  cat >"$work/$1/$2"
  if cmp -s "$views/$2" "$work/$1/$2"; then
    echo "$1: the edit changed nothing"
    failures=$((failures + 1))
  fi
}

# ------------------------------------------------------------------
# Clean views
# ------------------------------------------------------------------

copy_views clean
run_check clean "$timer"
if ! grep -qx "HANDOFF CHECK PASS" "$work/clean.log"; then
  echo "clean: the check fails on the clean views"
  cat "$work/clean.log"
  echo "TEST FAIL"
  exit 1
fi
echo "clean: $(tail -n 1 "$work/clean.log")"

# ------------------------------------------------------------------
# Broken views
# ------------------------------------------------------------------

# A misspelt port in the func constraints at slow
copy_views misspelt_port
sed 's/scan_en scan_mode/scan_en scan_mdoe/' "$views/${design}_func_slow.sdc" | replace misspelt_port ${design}_func_slow.sdc
run_check misspelt_port "$timer" --modes func --corners slow
expect_failure misspelt_port "func slow constraints read" "1 matching nothing"

# A misspelt bus stops the timer while it reads the constraints.
copy_views misspelt_bus
sed 's/adc_sample\[\*\]/adc_sampel[*]/' "$views/${design}_func_slow.sdc" | replace misspelt_bus ${design}_func_slow.sdc
run_check misspelt_bus "$timer" --modes func --corners slow
expect_failure misspelt_bus "func slow run" "did not finish"

# The output delays of the shift constraints at typ are gone.
copy_views no_output_delay
grep -v '^set_output_delay' "$views/${design}_shift_typ.sdc" | replace no_output_delay ${design}_shift_typ.sdc
run_check no_output_delay "$timer" --modes shift --corners typ
expect_failure no_output_delay "shift typ endpoints" "unconstrained endpoints"

# One port is missing from the typical timing view of mode func.
copy_views missing_pin
sed 's/pin("q_busy")/pin("q_busz")/' "$views/${design}_func_typ.lib" | replace missing_pin ${design}_func_typ.lib
run_check missing_pin "$timer" --modes func --corners typ
expect_failure missing_pin "liberty func typ ports" "missing q_busy"

# The func view at typ has no arcs on scan_en, as if scan_en had been
# held at 0 when it was written.
copy_views held_scan_en
python3 -c 'import re, sys; text = open(sys.argv[1]).read()
start = text.index("pin(\"scan_en\")"); end = text.index("pin(", start + 4)
body = re.sub(r"\n(\s*)timing\s*\(\s*\)\s*\{.*?\n\1\}", "", text[start:end], flags=re.S)
print(text[:start] + body + text[end:], end="")' \
  "$views/${design}_func_typ.lib" | replace held_scan_en ${design}_func_typ.lib
run_check held_scan_en "$timer" --modes func --corners typ
expect_failure held_scan_en "liberty func typ arcs" "without arcs: scan_en"

# The register clock arrival beside the slow views is the late arrival
# without the constraints' driving cell, 57 ps before the mean.
copy_views late_latency
awk '$1 == "mean_ns" { printf "mean_ns %.4f\n", $2 - 0.057; next } { print }' "$views/${design}_slow.latency" \
  | replace late_latency ${design}_slow.latency
run_check late_latency "$timer" --modes func --corners slow
expect_failure late_latency "func slow latency clk" ", -57\.[0-9] ps"

# The fast func budgets count from the register farthest from the fast
# mean clock arrival, as read in the clean run.
copy_views far_reference
clean_pin=$(grep -o -- '-reference_pin \[get_pins {[^}]*}\]' "$views/${design}_func_fast.sdc" | head -n 1 \
  | sed -E 's/.*\{(.*)\}.*/\1/')
far_pin=$(awk -F'\t' '$1 == "arrival" && $2 == "clk" { pin[$3] = ($4 + $5) / 2; sum += pin[$3]; count++ }
  END { mean = sum / count; for (p in pin) { off = pin[p] > mean ? pin[p] - mean : mean - pin[p];
        if (off > worst) { worst = off; far = p } } print far }' "$work/clean.work/func_fast.tsv")
if [ -z "$clean_pin" ] || [ -z "$far_pin" ]; then
  echo "far_reference: no reference register or no arrivals in the clean run"
  failures=$((failures + 1))
else
  python3 -c 'import sys; print(open(sys.argv[1]).read().replace(sys.argv[2], sys.argv[3]), end="")' \
    "$views/${design}_func_fast.sdc" "$clean_pin" "$far_pin" | replace far_reference ${design}_func_fast.sdc
  run_check far_reference "$timer" --modes func --corners fast
  expect_failure far_reference "func fast reference clk" "ps off"
fi

# One driven net is gone from the slow parasitics.
copy_views dropped_net
python3 -c 'import re, sys; text = open(sys.argv[1]).read()
print(re.sub(r"\*D_NET .*?\*END\n", "", text, count=1, flags=re.S), end="")' \
  "$views/${design}_slow.spef" | replace dropped_net ${design}_slow.spef
run_check dropped_net "$timer" --modes func --corners slow
expect_failure dropped_net "func slow parasitics" "1 drivers without parasitics"

# A spare flop's clock is tied high, where the flow ties it low, so the
# flop is an unclocked register that is no spare left as built.
copy_views spare_clock_high
sed '/ spare_calibration_0_flop0 (/s/\.CLK(spare_calibration_0_low0)/.CLK(spare_calibration_0_high0)/' \
  "$views/${design}_physical.v" | replace spare_clock_high ${design}_physical.v
run_check spare_clock_high "$timer" --modes func --corners slow
expect_failure spare_clock_high "func slow endpoints" "1 unclocked register/latch pins"

# The fast parasitics are missing.
copy_views no_spef
rm "$work/no_spef/${design}_fast.spef"
run_check no_spef "$timer" --corners fast
expect_failure no_spef "check ran" "no fast parasitics"

# The timer cannot start.
copy_views no_timer
run_check no_timer "$work/no-such-timer" --modes func --corners slow
expect_failure no_timer "check ran" "could not start"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
