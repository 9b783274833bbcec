#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_targets_bad.sh    Target check against broken layouts and reports
# ------------------------------------------------------------------

set -u

if [ $# -ne 5 ]; then
  echo "usage: check_targets_bad.sh PARTITION_DEF TOP_DEF TOP_NETLIST PARTITION_LEF PLATFORM"
  echo "TEST FAIL"
  exit 1
fi
partition_def=$1
top_def=$2
top_netlist=$3
partition_lef=$4
platform=$5

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "TEST FAIL"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# ------------------------------------------------------------------
# Sign-off reports of both levels, with each rail's drop
# ------------------------------------------------------------------

# signoff_report folder vdd vss: a report whose ir check gives these drops
signoff_report() {
  mkdir -p "$1"
  cat >"$1/report.json" <<EOF
{"checks": {"ir": {"status": "pass", "items": [
  {"name": "drop/VDD", "status": "pass", "text": "$2 % (at most 5), 1.0 mV at cell (1, 2)"},
  {"name": "drop/VSS", "status": "pass", "text": "$3 % (at most 5), 1.0 mV at cell (1, 2)"}]}}}
EOF
}

signoff_report "$work/good/quad" 1.8 1.5
signoff_report "$work/good/top" 0.9 0.7
signoff_report "$work/over/quad" 2.0 1.5
signoff_report "$work/over/top" 1.5 0.7

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# run_check case partition_def top_def netlist platform signoff
run_check() {
  python3 scripts/check_targets.py --partition-def "$2" --top-def "$3" --top-netlist "$4" \
    --partition-lef "$partition_lef" --platform "$5" --partition-signoff "$6/quad" --top-signoff "$6/top" \
    >"$work/$1.log" 2>&1
}

# expect case row result [words]: the row must have this result, and name the words
expect() {
  local case=$1 row=$2 result=$3 words=${4:-}
  if grep -Eq "^$row +$result " "$work/$case.log" && grep -E "^$row " "$work/$case.log" | grep -q -- "$words"; then
    echo "$case: '$row' gives $result: $(grep -E "^$row " "$work/$case.log" | sed -E 's/^.* (pass|FAIL) +//')"
  else
    echo "$case: '$row' does not give $result"
    grep -E "^$row " "$work/$case.log" || cat "$work/$case.log"
    failures=$((failures + 1))
  fi
  if [ "$result" = FAIL ] && ! grep -qx "TARGETS FAIL" "$work/$case.log"; then
    echo "$case: the verdict is not TARGETS FAIL"
    failures=$((failures + 1))
  fi
}

# scaled_platform name factor: a platform whose standard cells are that much wider
scaled_platform() {
  python3 - "$platform" "$work/$1" "$2" <<'PYTHON'
import json
import re
import sys
from pathlib import Path

platform, folder, factor = sys.argv[1], Path(sys.argv[2]), float(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)
description = json.loads(Path(platform).read_text())
text = Path(description["cell_lef"]).read_text()
text = re.sub(r"(\n\s*SIZE\s+)([\d.]+)", lambda m: f"{m.group(1)}{float(m.group(2)) * factor:.4f}", text)
(folder / "cells.lef").write_text(text)
description["cell_lef"] = str(folder / "cells.lef")
(folder / "platform.json").write_text(json.dumps(description))
PYTHON
}

# The layouts as built must hold the targets that the copies break.
run_check clean "$partition_def" "$top_def" "$top_netlist" "$platform" "$work/good"
for row in "channel widths" "outline aspect" "pass-through latency" "IR drop VDD" "IR drop VSS" \
           "partition spare groups" "partition spare ties" "top spare groups" "top spare ties"; do
  expect clean "$row" pass
done
utilization=$(sed -nE 's/^partition utilization +(pass|FAIL) +([0-9.]+)%.*/\2/p' "$work/clean.log")
if [ -z "$utilization" ]; then
  echo "clean: no utilization figure"
  echo "TEST FAIL"
  exit 1
fi

# ------------------------------------------------------------------
# Utilization, by cell widths scaled to 52%, 80% and 120% of that
# ------------------------------------------------------------------

scaled_platform centre "$(awk -v u="$utilization" 'BEGIN { print 52.0 / u }')"
scaled_platform low "$(awk -v u="$utilization" 'BEGIN { print 0.8 * 52.0 / u }')"
scaled_platform high "$(awk -v u="$utilization" 'BEGIN { print 1.2 * 52.0 / u }')"
run_check centre_utilization "$partition_def" "$top_def" "$top_netlist" "$work/centre/platform.json" "$work/good"
expect centre_utilization "partition utilization" pass
run_check low_utilization "$partition_def" "$top_def" "$top_netlist" "$work/low/platform.json" "$work/good"
expect low_utilization "partition utilization" FAIL "41.6"
run_check high_utilization "$partition_def" "$top_def" "$top_netlist" "$work/high/platform.json" "$work/good"
expect high_utilization "partition utilization" FAIL "62.4"

# ------------------------------------------------------------------
# Floorplan of the top
# ------------------------------------------------------------------

# The three east partitions move 10 um east, which widens the first channel.
python3 - "$top_def" "$work/wide.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
text = re.sub(r"(- u_quad[123] wfc_quad \+ \w+ \( )(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 10 * units}", text)
open(sys.argv[2], "w").write(text)
PYTHON
run_check wide_channel "$partition_def" "$work/wide.def" "$top_netlist" "$platform" "$work/good"
first=$(sed -nE 's/^channel widths +pass +([0-9.]+),.*/\1/p' "$work/clean.log")
expect wide_channel "channel widths" FAIL "$(awk -v w="$first" 'BEGIN { printf "%.2f", w + 10 }'), "

# The die grows to half again its height.
python3 - "$top_def" "$work/tall.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
              lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {m.group(3)} {int(int(m.group(4)) * 1.5)} )", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
run_check tall_outline "$partition_def" "$work/tall.def" "$top_netlist" "$platform" "$work/good"
expect tall_outline "outline aspect" FAIL ":1,"
clean_aspect=$(sed -nE 's/^outline aspect +pass .* ([0-9.]+):1,.*/\1/p' "$work/clean.log")
tall_aspect=$(sed -nE 's/^outline aspect +FAIL .* ([0-9.]+):1,.*/\1/p' "$work/tall_outline.log")
if ! awk -v a="${clean_aspect:-0}" -v b="${tall_aspect:-0}" 'BEGIN { d = b - a / 1.5; exit !(a > 0 && d < 0.005 && d > -0.005) }'; then
  echo "tall_outline: aspect ${tall_aspect:-none}, not two thirds of ${clean_aspect:-none}"
  failures=$((failures + 1))
fi

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# One group of the calibration channel is taken out of the partition.
python3 - "$partition_def" "$work/no_spare_group.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
edited = re.sub(r"^ *- spare_calibration_1_\w+ [^;]*;\n", "", text, flags=re.M)
edited = re.sub(r" \( spare_calibration_1_\w+ \S+ \)", "", edited)
if edited == text:
    raise SystemExit("no group spare_calibration_1")
open(sys.argv[2], "w").write(edited)
PYTHON
run_check no_spare_group "$work/no_spare_group.def" "$top_def" "$top_netlist" "$platform" "$work/good"
expect no_spare_group "partition spare groups" FAIL "calibration has groups \[0\]"
expect no_spare_group "partition utilization" pass

# The clock pin of a spare flop of the top is left open.
python3 - "$top_def" "$work/open_spare_clock.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
edited = re.sub(r" \( (spare_east_2_flop1) CLK \)", "", text, count=1)
if edited == text:
    raise SystemExit("no clock pin of spare_east_2_flop1")
open(sys.argv[2], "w").write(edited)
PYTHON
run_check open_spare_clock "$partition_def" "$work/open_spare_clock.def" "$top_netlist" "$platform" "$work/good"
expect open_spare_clock "top spare ties" FAIL "spare_east_2_flop1/CLK is not tied"

# ------------------------------------------------------------------
# Pass-through latency
# ------------------------------------------------------------------

# Stage two of one bit takes stage one's input, so that bit has one stage.
python3 - "$top_netlist" "$work/short.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
flops = {match.group(1).lstrip("\\"): match for match in
         re.finditer(r"^\s*sg13g2_\w+\s+(\S+)\s*\((\s*\..*?)\);", text, re.M | re.S)}
for name, second in flops.items():
    first = flops.get(name.replace("u_stage2", "u_stage1"))
    if "u_stage2" not in name or first is None:
        continue
    source = re.search(r"\.D\(([^()]*)\)", first.group(2)).group(1)
    edited = re.sub(r"\.D\([^()]*\)", lambda m: f".D({source})", second.group(0), count=1)
    text = text[:second.start()] + edited + text[second.end():]
    break
else:
    raise SystemExit("no stage-two flop with its stage-one twin")
open(sys.argv[2], "w").write(text)
PYTHON
run_check short_pass "$partition_def" "$top_def" "$work/short.v" "$platform" "$work/good"
expect short_pass "pass-through latency" FAIL "after \\[1\\] stages"

# ------------------------------------------------------------------
# IR drop of both levels together
# ------------------------------------------------------------------

run_check over_ir "$partition_def" "$top_def" "$top_netlist" "$platform" "$work/over"
expect over_ir "IR drop VDD" FAIL "3.500%"

rm "$work/over/top/report.json"
run_check no_top_report "$partition_def" "$top_def" "$top_netlist" "$platform" "$work/over"
expect no_top_report "IR drop" FAIL "no sign-off report of the top"

# A drop that the sign-off run could not measure
mkdir -p "$work/broken/quad" "$work/broken/top"
cp "$work/good/quad/report.json" "$work/broken/quad/report.json"
sed 's/"text": "0.9 % (at most 5)[^"]*"/"text": "VDD is not in one piece; see the check grid"/' \
  "$work/good/top/report.json" >"$work/broken/top/report.json"
run_check unmeasured_ir "$partition_def" "$top_def" "$top_netlist" "$platform" "$work/broken"
expect unmeasured_ir "IR drop" FAIL "no figure"

# ------------------------------------------------------------------
# Missing layout
# ------------------------------------------------------------------

run_check no_partition_def "$work/none.def" "$top_def" "$top_netlist" "$platform" "$work/good"
expect no_partition_def "partition utilization" FAIL "no partition DEF"

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
