#!/usr/bin/env bash
# ------------------------------------------------------------------
# gate_monitor_bad.sh    Clock gate checks against forced gate enables
# ------------------------------------------------------------------

# Environment, as the Makefile sets it: VERILATOR_RUN (simulator and its
# common options), QUAD_SOURCES and TOP_SOURCES (models and RTL of each
# level), QUAD_CHECK and TOP_CHECK (bench files), QUAD_CLEAN and TOP_CLEAN
# (the benches built from the unchanged RTL), WORK (a folder to build in).

set -u

for name in VERILATOR_RUN QUAD_SOURCES TOP_SOURCES QUAD_CHECK TOP_CHECK QUAD_CLEAN TOP_CLEAN WORK; do
  if [ -z "${!name:-}" ]; then
    echo "$name is not set"
    echo "TEST FAIL"
    exit 1
  fi
done

QUAD_CASE=loads
TOP_CASE=calibration
rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# force file net value copy: the file with the enable of the gate that
# drives net tied to value
force() {
  python3 - "$@" <<'EOF'
import re
import sys

path, net, value, copy = sys.argv[1:]
text = open(path).read()
found = []
for block in re.finditer(r"\bwfc_cg\s+\w+\s*\((.*?)\);", text, re.S):
    if not re.search(r"\.gclk\s*\(\s*" + re.escape(net) + r"\b", block.group(1)):
        continue
    start = re.search(r"\.enable\s*\(", block.group(1))
    if not start:
        continue
    first = block.start(1) + start.end()
    depth = 1
    last = first
    while depth:
        depth += {"(": 1, ")": -1}.get(text[last], 0)
        last += 1
    found.append((first, last - 1))
if len(found) != 1:
    sys.exit(f"{path}: {len(found)} gates drive {net}, one expected")
first, last = found[0]
open(copy, "w").write(text[:first] + value + text[last:])
EOF
}

# build case sources bench top: build the bench of the case into WORK/case
build() {
  local case=$1 sources=$2 bench=$3 top=$4
  mkdir -p "$WORK/$case"
  $VERILATOR_RUN --top-module "$top" -o Vbench -Mdir "$WORK/$case" $sources $bench \
    >"$WORK/$case/build.log" 2>&1
}

# run case binary test: one bench run, its log in WORK/case.log
run() {
  local case=$1 binary=$2 test=$3
  ./"$binary" +verilator+seed+1 +test="$test" +period_ns=9.71 >"$WORK/$case.log" 2>&1
}

# expect_clean case binary test: the unchanged design passes without a
# gate error, or the broken copies prove nothing
expect_clean() {
  local case=$1 binary=$2 test=$3
  run "$case" "$binary" "$test"
  if grep -qx 'BENCH PASS' "$WORK/$case.log" && ! grep -q '%Error\|wfc_cg: .* at [0-9.]* ns' "$WORK/$case.log"; then
    echo "$case: passes"
  else
    echo "$case: fails on the unchanged design ($WORK/$case.log)"
    grep -m 5 '%Error\|BENCH FAIL' "$WORK/$case.log"
    failures=$((failures + 1))
  fi
}

# expect_error case level file net value pattern: the copy of the level's
# RTL with the gate of net forced to value must stop on the gate error
expect_error() {
  local case=$1 level=$2 file=$3 net=$4 value=$5 pattern=$6
  local sources bench top test copy

  if [ "$level" = quad ]; then
    sources=$QUAD_SOURCES bench=$QUAD_CHECK top=wfc_cg_quad_tb test=$QUAD_CASE
  else
    sources=$TOP_SOURCES bench=$TOP_CHECK top=wfc_cg_tb test=$TOP_CASE
  fi

  mkdir -p "$WORK/$case.rtl"
  copy="$WORK/$case.rtl/$(basename "$file")"
  if ! force "$file" "$net" "$value" "$copy"; then
    echo "$case: cannot force the gate of $net"
    failures=$((failures + 1))
    return
  fi
  if cmp -s "$file" "$copy"; then
    echo "$case: the edit changed nothing"
    failures=$((failures + 1))
    return
  fi

  if ! build "$case" "${sources//$file/$copy}" "$bench" "$top"; then
    echo "$case: the copy does not build ($WORK/$case/build.log)"
    tail -n 5 "$WORK/$case/build.log"
    failures=$((failures + 1))
    return
  fi

  run "$case" "$WORK/$case/Vbench" "$test"
  if grep -q "wfc_cg: $pattern at [0-9.]* ns" "$WORK/$case.log"; then
    echo "$case: $(grep -m 1 -o "wfc_cg: $pattern at [0-9.]* ns" "$WORK/$case.log")"
  else
    echo "$case: no gate error '$pattern' ($WORK/$case.log)"
    grep -m 3 '%Error' "$WORK/$case.log"
    failures=$((failures + 1))
  fi
}

# ------------------------------------------------------------------
# Unchanged design
# ------------------------------------------------------------------

expect_clean clean_quad "$QUAD_CLEAN" "$QUAD_CASE"
expect_clean clean_top "$TOP_CLEAN" "$TOP_CASE"

# ------------------------------------------------------------------
# Forced enables
# ------------------------------------------------------------------

# The fit's result registers step in every cycle.
expect_error result_open quad rtl/wfc_fit.sv result_gclk "1'b1" \
  "wfc_quad.u_fit result gate: gated clock edge in a cycle without the condition"

# The event registers of the input stage never take an event.
expect_error event_shut quad rtl/wfc_qin.sv event_gclk "1'b0" \
  "wfc_quad.u_qin event gate: no gated clock edge in a cycle with the condition"

# The channel clock stops, so the calibration gates behind it cannot
# open for a load or a sample.
expect_error channel_shut quad rtl/wfc_quad.sv gclk "1'b0" \
  "wfc_quad.u_calib [a-z]* gate [0-3]: condition high while the source clock stayed still"

# The header registers of every bank step in every cycle.
expect_error header_open top rtl/wfc_asm.sv header_gclk "1'b1" \
  "u_asm header gate [0-3]: gated clock edge in a cycle without the condition"

# The read data of the output SRAMs is never taken.
expect_error rdata_shut top rtl/wfc_obuf.sv rdata_gclk "1'b0" \
  "u_obuf read-data gate [01]: no gated clock edge in a cycle with the condition"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
