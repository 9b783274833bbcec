#!/usr/bin/env bash
# ------------------------------------------------------------------
# control_x_bad.sh    Four-state check against unreset control registers
# ------------------------------------------------------------------

set -u

if [ $# -lt 2 ]; then
  echo "usage: control_x_bad.sh SIMULATOR SOURCE..."
  echo "TEST FAIL"
  exit 1
fi
simulator=$1
shift
sources=("$@")

for file in "${sources[@]}" rtl/wfc_axis.sv rtl/wfc_evctl.sv; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "TEST FAIL"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# run_check case source...
run_check() {
  local case=$1
  shift
  python3 scripts/control_x.py --design "$case" $(printf -- '--source %s ' "$@") \
    --simulator "$simulator" --work "$work/$case" >"$work/$case.log" 2>&1
}

# replaced original copy: the sources with one file swapped for its copy
replaced() {
  local original=$1 copy=$2
  for source in "${sources[@]}"; do
    if [ "$source" = "$original" ]; then echo "$copy"; else echo "$source"; fi
  done
}

# expect_failure case row source...: the row must fail
expect_failure() {
  local case=$1 row=$2
  shift 2
  if run_check "$case" "$@"; then
    echo "$case: passed, but must fail"
    failures=$((failures + 1))
  elif grep -Eq "^$row +FAIL" "$work/$case.log"; then
    echo "$case: fails in '$row': $(grep -E "^$row +FAIL" "$work/$case.log" | sed -E 's/^.*FAIL +//')"
  else
    echo "$case: fails, but not in '$row'"
    grep FAIL "$work/$case.log"
    failures=$((failures + 1))
  fi
}

# mutate case file pattern: a copy of the file without the matching line
mutate() {
  local case=$1 file=$2 pattern=$3
  mkdir -p "$work/$case.rtl"
  grep -v -E "$pattern" "$file" >"$work/$case.rtl/$(basename "$file")"
  if cmp -s "$file" "$work/$case.rtl/$(basename "$file")"; then
    echo "$case: the edit changed nothing"
    failures=$((failures + 1))
    return 1
  fi
}

# The clean design must pass, or the broken copies prove nothing.
if run_check clean "${sources[@]}"; then
  echo "clean: passes"
else
  echo "clean: fails, so no broken copy can be judged"
  cat "$work/clean.log"
  echo "TEST FAIL"
  exit 1
fi

# ------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------

# The stream's last flag loses its reset.
if mutate tlast_reset rtl/wfc_axis.sv "^ +m_axis_tlast +<= 1'b0;"; then
  expect_failure tlast_reset m_axis_tlast $(replaced rtl/wfc_axis.sv "$work/tlast_reset.rtl/wfc_axis.sv")
fi

# evt_ready loses its reset.
if mutate ready_reset rtl/wfc_evctl.sv "^ +evt_ready +<= 1'b0;"; then
  expect_failure ready_reset evt_ready $(replaced rtl/wfc_evctl.sv "$work/ready_reset.rtl/wfc_evctl.sv")
fi

# A source is missing.
expect_failure missing_source "check ran" $(replaced rtl/wfc_axis.sv "$work/none.sv")

# The simulator cannot start.
simulator="$work/no-such-simulator {top} {files} {plusargs}"
expect_failure no_simulator "check ran" "${sources[@]}"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
