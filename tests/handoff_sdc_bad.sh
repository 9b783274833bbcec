#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_sdc_bad.sh    Stand-alone SDC writer against broken constraints
# ------------------------------------------------------------------

set -u

if [ $# -ne 6 ]; then
  echo "usage: handoff_sdc_bad.sh FLOW_BUILD STAGE PARTITION_HANDOFF_FOLDER SDC TIMER CELL_LIBERTY_FOLDER"
  echo "TEST FAIL"
  exit 1
fi
flow_build=$1
stage=$2
views=$3
sdc=$4
timer=$5
cell_libs=$6

for file in "$flow_build/quad/$stage.odb" "$views/wfc_quad_slow.spef" "$sdc"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "TEST FAIL"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# run_writer case sdc: the writer's log in case.log, its copy in case.sdc
run_writer() {
  FLOW_LEVEL=quad FLOW_OUT=$flow_build/quad/ FLOW_PLATFORM=$flow_build/platform FLOW_THREADS=1 FLOW_STAGE=$stage \
  FLOW_SDC=$2 FLOW_BLOCK_LIB= FLOW_WORK=$work/$1.work FLOW_VIEWS=$views FLOW_MODE=func FLOW_CORNER=slow \
  FLOW_SDC_OUT=$work/$1.sdc FLOW_CELL_LIBS=$cell_libs \
    $timer flow/handoff/sdc.tcl >"$work/$1.log" 2>&1
}

# expect_failure case words: the writer must stop, write no copy and name the words
expect_failure() {
  local case=$1 status=$2 words=$3
  if [ "$status" -eq 0 ] || [ -f "$work/$case.sdc" ]; then
    echo "$case: the writer did not stop"
    failures=$((failures + 1))
  elif ! grep -q -- "$words" "$work/$case.log"; then
    echo "$case: the writer stopped, but without '$words'"
    tail -n 3 "$work/$case.log"
    failures=$((failures + 1))
  else
    echo "$case: stops with '$(grep -- "$words" "$work/$case.log" | tail -n 1)'"
  fi
}

# ------------------------------------------------------------------
# Clean constraints
# ------------------------------------------------------------------

run_writer clean "$sdc"
if [ $? -ne 0 ] || ! grep -q -- "-reference_pin" "$work/clean.sdc"; then
  echo "clean: no copy written"
  tail -n 5 "$work/clean.log"
  echo "TEST FAIL"
  exit 1
fi
echo "clean: $(grep -- '-reference_pin' "$work/clean.sdc")"

# ------------------------------------------------------------------
# Broken constraints
# ------------------------------------------------------------------

# The budgets name a register of their own beside the one of the arrival procedures.
sed -E 's/^set clk_edge \[at_mean_arrival clk\]/set clk_edge [list -clock clk -reference_pin [get_pins {u_qout.entry[817]$_DFFE_PP_\/CLK}]] ; set unused [at_mean_arrival clk]/' \
  "$sdc" >"$work/other_register.in.sdc"
run_writer other_register "$work/other_register.in.sdc"
expect_failure other_register $? "reference registers differ"

# No mode selection that the writer can fix
sed 's/WFC_MODE/SDC_MODE/g' "$sdc" >"$work/no_mode.in.sdc"
run_writer no_mode "$work/no_mode.in.sdc"
expect_failure no_mode $? "no mode selection found"

# The budgets do not count from the mean clock arrival.
grep -v '^source /opt/signoff' "$sdc" | sed 's/\[at_mean_arrival clk\]/[list -clock clk]/' >"$work/no_arrival.in.sdc"
run_writer no_arrival "$work/no_arrival.in.sdc"
expect_failure no_arrival $? "no port budget counts from the mean clock arrival"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
