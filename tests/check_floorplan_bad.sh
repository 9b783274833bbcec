#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_floorplan_bad.sh    Floorplan check against broken layouts
# ------------------------------------------------------------------

set -u

quad_def=${1:-build/flow/quad/6_detail.def}
top_def=${2:-build/flow/top/6_detail.def}
quad_lef=${3:-build/flow/quad/wfc_quad.lef}
platform=${4:-build/flow/platform/platform.json}
check=scripts/check_floorplan.py

# A top DEF of '-' leaves the top's cases out, for a partition alone.
levels="quad top"
if [ "$top_def" = - ]; then
  levels=quad
fi

for file in "$quad_def" "$platform" flow/quad/settings.tcl "$check" \
            $([ "$levels" = quad ] || echo "$top_def" "$quad_lef" flow/top/settings.tcl); do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "TEST FAIL"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

def_of() {
  if [ "$1" = top ]; then echo "$top_def"; else echo "$quad_def"; fi
}

# run_check level settings def log
run_check() {
  python3 "$check" --level "$1" --platform "$platform" --settings "$2" --def "$3" \
    $([ "$1" = quad ] || echo --lef "$quad_lef") >"$4" 2>&1
}

# The placed levels must pass as they are, or the broken copies prove nothing.
for level in $levels; do
  if run_check "$level" "flow/$level/settings.tcl" "$(def_of $level)" "$work/clean_$level.log"; then
    echo "clean $level: passes"
  else
    echo "clean $level: fails, so no broken copy can be judged"
    cat "$work/clean_$level.log"
    echo "TEST FAIL"
    exit 1
  fi
done

# mutate case def settings: writes the broken copy of one case
mutate() {
  python3 - "$2" "$3" "$work/$1.def" "$work/$1.tcl" "$1" "$quad_lef" <<'PYTHON'
import re
import sys

source, settings, target, target_settings, case, quad_lef = sys.argv[1:7]
text = open(source).read()
tcl = open(settings).read()
sram = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
bank = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def drop_group(group):
    global text
    text = re.sub(rf"^ *- {group}_\w+ [^;]*;\n", "", text, flags=re.M)
    text = re.sub(rf" \( {group}_\w+ \S+ \)", "", text)


def edit_pin(name, change):
    global text
    start = text.index(f"    - {name} + NET")
    end = text.index(";", start)
    text = text[:start] + change(text[start:end]) + text[end:]


if case == "sram_orientation":
    text = re.sub(rf"({sram} \+ \w+ \( -?\d+ -?\d+ \)) FS ;", r"\1 N ;", text, count=1)
elif case == "clock_pin":
    edit_pin("clk", lambda entry: re.sub(r"\( (\d+) (\d+) \)",
                                         lambda m: f"( {int(m.group(1)) // 3} {m.group(2)} )", entry))
elif case == "adc_pin_side":
    die_top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text).group(1)
    edit_pin("adc_sample[0]", lambda entry: re.sub(r"\( (\d+) (\d+) \) N\s*$",
                                                   lambda m: f"( {m.group(1)} {die_top} ) S ", entry))
elif case == "scan_chain":
    text = re.sub(r" \( [^()\s]+ SCD \)", "", text, count=1)
elif case == "keep_out":
    x, y = (int(v) for v in re.search(rf"- \S+ {sram} \+ \w+ \( (-?\d+) (-?\d+) \)", text).groups())
    text = re.sub(r"(- _\w+_ sg13g2_\w+ \+ PLACED) \( -?\d+ -?\d+ \)", rf"\1 ( {x + 20000} {y - 3780} )",
                  text, count=1)
elif case == "pin_layer":
    edit_pin("ev_start", lambda entry: re.sub(r"\+ LAYER Metal\d", "+ LAYER TopMetal2", entry))
elif case == "route_layer_setting":
    tcl = re.sub(r"(set max_route_layer\s+)Metal5", r"\1TopMetal1", tcl)
elif case == "utilization":
    text = re.sub(r"(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) * 2}", text)
elif case == "spare_group_missing":
    drop_group("spare_north_1")
elif case == "spare_untied":
    text = re.sub(r" \( (spare_coder2_0_nand1) B \)", "", text, count=1)
elif case == "spare_flop_counted":
    text = re.sub(r"\bspare_calibration_0_flop1\b", "calibration_register", text)
elif case == "top_spare_group_missing":
    drop_group("spare_east_3")
elif case == "bank_flush":
    text = re.sub(rf"({bank} \+ \w+ \( )(-?\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 4800}", text, count=1)
elif case == "channel_cell":
    width = float(re.search(r"SIZE ([\d.]+) BY", open(quad_lef).read()).group(1))
    quads = sorted(int(x) for x in re.findall(r"- \S+ wfc_quad \+ \w+ \( (-?\d+) -?\d+ \)", text))
    inside = quads[0] + int(width * 1000) + 2400
    text = re.sub(r"(- _\w+_ sg13g2_\w+ \+ PLACED) \( -?\d+ (-?\d+) \)", rf"\1 ( {inside} \2 )", text, count=1)
else:
    raise SystemExit(f"unknown case {case}")

open(target, "w").write(text)
open(target_settings, "w").write(tcl)
PYTHON
}

# expect_failure level case check: the named check must fail on the copy
expect_failure() {
  local level=$1 case=$2 check_name=$3
  local def_file settings=flow/$level/settings.tcl
  def_file=$(def_of "$level")
  if ! mutate "$case" "$def_file" "$settings"; then
    echo "$case: the copy could not be edited"
    failures=$((failures + 1))
    return
  fi
  if cmp -s "$def_file" "$work/$case.def" && cmp -s "$settings" "$work/$case.tcl"; then
    echo "$case: the edit changed nothing"
    failures=$((failures + 1))
    return
  fi
  if run_check "$level" "$work/$case.tcl" "$work/$case.def" "$work/$case.log"; then
    echo "$case: passed, but must fail"
    failures=$((failures + 1))
  elif grep -Eq "^$check_name +FAIL" "$work/$case.log"; then
    echo "$case: fails in '$check_name': $(grep -E "^$check_name +FAIL" "$work/$case.log" | sed -E 's/^.*FAIL +//')"
  else
    echo "$case: fails, but not in '$check_name'"
    grep FAIL "$work/$case.log"
    failures=$((failures + 1))
  fi
}

expect_failure quad sram_orientation    "SRAM orientation"
expect_failure quad clock_pin           "clock pin"
expect_failure quad adc_pin_side        "pin sides"
expect_failure quad scan_chain          "scan chains"
expect_failure quad keep_out            "SRAM keep-out"
expect_failure quad pin_layer           "signal pin layers"
expect_failure quad route_layer_setting "max signal layer setting"
expect_failure quad utilization         "utilization"
expect_failure quad spare_group_missing "spare groups"
expect_failure quad spare_untied        "spare ties"
expect_failure quad spare_flop_counted  "scan chains"
if [ "$levels" != quad ]; then
  expect_failure top bank_flush              "banks"
  expect_failure top channel_cell            "channels clear"
  expect_failure top top_spare_group_missing "spare groups"
fi

if [ "$failures" -ne 0 ]; then
  echo "TEST FAIL ($failures cases)"
  exit 1
fi
echo "TEST PASS"
