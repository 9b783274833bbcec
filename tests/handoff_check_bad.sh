#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_check_bad.sh    Hand-off read-back check against broken views
# ------------------------------------------------------------------

set -u

if [ $# -ne 2 ]; then
  echo "usage: handoff_check_bad.sh PARTITION_HANDOFF_FOLDER TIMER"
  echo "TEST FAIL"
  exit 1
fi
views=$1
timer=$2
design=wfc_quad

for file in "$views/${design}_func.sdc" "$views/${design}_physical.v" "$views/${design}_slow.lib"; do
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

# run_check case [timer]
run_check() {
  python3 scripts/handoff_check.py --design $design --views "$work/$1" --unread scan_mode --held scan_en \
    --timer "${2:-$timer}" --work "$work/$1.work" >"$work/$1.log" 2>&1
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
run_check clean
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

# A misspelt port in the func constraints
copy_views misspelt_port
sed 's/adc_sample\[\*\]/adc_sampel[*]/' "$views/${design}_func.sdc" | replace misspelt_port ${design}_func.sdc
run_check misspelt_port
expect_failure misspelt_port "func constraints read" "1 matching nothing"

# The output delays of the shift constraints are gone.
copy_views no_output_delay
grep -v '^set_output_delay' "$views/${design}_shift.sdc" | replace no_output_delay ${design}_shift.sdc
run_check no_output_delay
expect_failure no_output_delay "shift endpoints" "unconstrained endpoints"

# One port is missing from the typical timing view.
copy_views missing_pin
sed 's/pin("q_busy")/pin("q_busz")/' "$views/${design}_typ.lib" | replace missing_pin ${design}_typ.lib
run_check missing_pin
expect_failure missing_pin "liberty typ ports" "missing q_busy"

# The fast parasitics are missing.
copy_views no_spef
rm "$work/no_spef/${design}_fast.spef"
run_check no_spef
expect_failure no_spef "check ran" "no fast parasitics"

# The timer cannot start.
copy_views no_timer
run_check no_timer "$work/no-such-timer"
expect_failure no_timer "check ran" "could not start"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
