#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift_bad.sh    Scan shift check against broken chains
# ------------------------------------------------------------------

set -u

if [ $# -lt 5 ]; then
  echo "usage: scan_shift_bad.sh NETLIST CHAIN_REPORT PLATFORM SIMULATOR MODEL..."
  echo "TEST FAIL"
  exit 1
fi
netlist=$1
chains=$2
platform=$3
simulator=$4
shift 4
models=()
for model in "$@"; do
  models+=(--model "$model")
done

for file in "$netlist" "$chains" "$platform" "$@"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "TEST FAIL"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# run_check case netlist chains simulator
run_check() {
  python3 scripts/scan_shift.py --level quad --netlist "$2" --chains "$3" --platform "$platform" \
    "${models[@]}" --simulator "$4" --work "$work/$1" >"$work/$1.log" 2>&1
}

# expect_failure case row netlist chains simulator: the row must fail
expect_failure() {
  local case=$1 row=$2
  if run_check "$case" "$3" "$4" "$5"; then
    echo "$case: passed, but must fail"
    failures=$((failures + 1))
  elif grep -Eq "^$row +FAIL" "$work/$case.log"; then
    echo "$case: fails in '$row': $(grep -E "^$row +FAIL" "$work/$case.log" | head -n 1 | sed -E 's/^.*FAIL +//')"
  else
    echo "$case: fails, but not in '$row'"
    grep FAIL "$work/$case.log"
    failures=$((failures + 1))
  fi
}

# The clean netlist must pass, or the broken copies prove nothing.
if run_check clean "$netlist" "$chains" "$simulator"; then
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

# One flop of a chain is bypassed: the next flop takes its scan input.
python3 - "$netlist" "$work/bypass.v" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"^\s*sg13g2_sdfrbpq_\d\s+\S+\s*\((.*?)\);", text, re.M | re.S))


def pin(match, name):
    found = re.search(rf"\.{name}\(([^()]*?)\s*\)", match.group(1))
    return found.group(1).strip() if found else None


by_output = {pin(flop, "Q"): flop for flop in flops}
for flop in flops:
    before = by_output.get(pin(flop, "SCD"))
    if before is not None and pin(before, "SCD"):
        body = flop.group(0)
        edited = body.replace(f".SCD({pin(flop, 'SCD')} )", f".SCD({pin(before, 'SCD')} )", 1)
        if edited == body:
            edited = body.replace(f".SCD({pin(flop, 'SCD')})", f".SCD({pin(before, 'SCD')})", 1)
        if edited != body:
            text = text[:flop.start()] + edited + text[flop.end():]
            break
else:
    raise SystemExit("no flop follows another directly")
open(target, "w").write(text)
PYTHON
if cmp -s "$netlist" "$work/bypass.v"; then
  echo "bypass: the edit changed nothing"
  failures=$((failures + 1))
else
  expect_failure bypass "chain [0-9]+ \(clk\)" "$work/bypass.v" "$chains" "$simulator"
fi

# A spare flop loses its prefix, so it counts as a register off the chains.
spare=$(sed -nE 's/^ *sg13g2_s?dfrbpq_1 (spare_[a-z]+[0-9]*_[0-9]+_flop[0-9]+) .*/\1/p' "$netlist" | head -n 1)
if [ -z "$spare" ]; then
  echo "spare_counted: the netlist holds no spare flop"
  failures=$((failures + 1))
else
  sed -E "s/\b$spare\b/register_$spare/" "$netlist" >"$work/spare_counted.v"
  expect_failure spare_counted "flops on chains" "$work/spare_counted.v" "$chains" "$simulator"

  # A spare flop whose clock pin is on a functional clock net
  python3 - "$netlist" "$work/spare_clocked.v" "$spare" <<'PYTHON'
import re
import sys

source, target, spare = sys.argv[1:4]
text = open(source).read()
clock = re.search(r"^\s*sg13g2_sdfrbpq_\d\s+(?!spare_)\S+\s*\(.*?\.CLK\(([^()]*?)\s*\)", text, re.M | re.S).group(1)
flop = re.search(rf"^\s*sg13g2_s?dfrbpq_1\s+{spare}\s*\(.*?\);", text, re.M | re.S)
edited = re.sub(r"\.CLK\([^()]*\)", lambda m: f".CLK({clock})", flop.group(0), count=1)
open(target, "w").write(text[:flop.start()] + edited + text[flop.end():])
PYTHON
  expect_failure spare_clocked "flops on chains" "$work/spare_clocked.v" "$chains" "$simulator"
fi

# The report claims one flop more on chain 2 than the netlist holds.
awk 'NR > 1 && $2 == 2 { $3 = $3 + 1 } { print }' "$chains" >"$work/longer.rpt"
expect_failure longer_claim "chain 2 \(clk\)" "$netlist" "$work/longer.rpt" "$simulator"

# A chain is missing from the report.
awk '$2 != 3' "$chains" >"$work/missing.rpt"
expect_failure missing_chain "check ran" "$netlist" "$work/missing.rpt" "$simulator"

# The netlist is missing.
expect_failure missing_netlist "check ran" "$work/none.v" "$chains" "$simulator"

# The simulator cannot start.
expect_failure no_simulator "check ran" "$netlist" "$chains" "$work/no-such-simulator {top} {files} {plusargs}"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
