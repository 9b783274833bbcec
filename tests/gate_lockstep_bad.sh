#!/usr/bin/env bash
# ------------------------------------------------------------------
# gate_lockstep_bad.sh    Lockstep check against narrow gates and bad traces
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

work=build/lockstep-bad
rm -rf "$work"
mkdir -p "$work/rtl"
failures=0
threads=${THREADS:-4}

# expect name pass|fail pattern command...
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  "$@" >"$work/$name.log" 2>&1
  local status=$?
  local found=yes
  if [ -n "$pattern" ] && ! grep -Eq "$pattern" "$work/$name.log"; then
    found=no
  fi
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ] && [ $found = yes ]; }; then
    echo "ok    $name ($want)"
  else
    echo "WRONG $name: expected $want${pattern:+ with /$pattern/}, exit $status"
    tail -n 20 "$work/$name.log" | sed 's/^/      /'
    failures=$((failures + 1))
  fi
}

design_files() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
}

# ------------------------------------------------------------------
# The real RTL, one short case of the partition
# ------------------------------------------------------------------

expect quad_as_is pass '^PASS  quad  loads-zero' \
  make sim-lockstep-quad THREADS="$threads" LOCKSTEP_NAME=lockstep-bad-good QUAD_TESTS=loads LOCKSTEP_STARTS=zero
good=build/lockstep-bad-good/runs/quad/loads-zero

# ------------------------------------------------------------------
# Channel gate without the calibration load term
# ------------------------------------------------------------------

# The memory's read register sits behind the channel gate, so a load
# read returns a stale word when the gate stays shut.
sed 's/ || cal_select\[c\];/;/' rtl/wfc_qctl.sv >"$work/rtl/wfc_qctl.sv"
if cmp -s rtl/wfc_qctl.sv "$work/rtl/wfc_qctl.sv"; then
  echo "WRONG quad_narrow: the channel gate enable of wfc_qctl was not found"
  failures=$((failures + 1))
else
  quad_rtl=$(design_files designs/wfc_quad.json | sed "s|rtl/wfc_qctl.sv|$work/rtl/wfc_qctl.sv|")
  expect quad_narrow fail '^FAIL  quad  loads-zero  first difference at clk cycle [0-9]+: ld_rdata' \
    make sim-lockstep-quad THREADS="$threads" LOCKSTEP_NAME=lockstep-bad-quad LOCKSTEP_QUAD_RTL="$quad_rtl" \
      QUAD_TESTS=loads LOCKSTEP_STARTS=zero
fi

# ------------------------------------------------------------------
# Output SRAM gate on every other cycle
# ------------------------------------------------------------------

sed -e 's/^  wfc_cg u_cg0 (/  logic narrow = 1'"'"'b0;\n  always_ff @(posedge clk) narrow <= !narrow;\n\n&/' \
    -e 's/\.enable      (access\[0\]),/.enable      (access[0] \&\& narrow),/' rtl/wfc_obuf.sv >"$work/rtl/wfc_obuf.sv"
if [ "$(grep -c 'access\[0\] && narrow\|narrow <= !narrow' "$work/rtl/wfc_obuf.sv")" != 2 ]; then
  echo "WRONG top_narrow: the gate of SRAM 0 in wfc_obuf was not found"
  failures=$((failures + 1))
else
  top_rtl=$(design_files designs/wfc_top.json | sed "s|rtl/wfc_obuf.sv|$work/rtl/wfc_obuf.sv|")
  expect top_narrow fail '^FAIL  top   calibration-zero  first difference at clk cycle [0-9]+: m_axis_t' \
    make sim-lockstep-top THREADS="$threads" LOCKSTEP_NAME=lockstep-bad-top LOCKSTEP_TOP_RTL="$top_rtl" \
      TESTS=calibration LOCKSTEP_STARTS=zero
fi

# ------------------------------------------------------------------
# Broken traces
# ------------------------------------------------------------------

compare() {
  python3 scripts/gate_lockstep.py --level "$1" --run "$2" "$3" "$4"
}

if [ ! -s "$good/gated.trace" ] || [ ! -s "$good/open.trace" ]; then
  echo "WRONG traces: the run quad_as_is left no traces in $good"
  failures=$((failures + 1))
else
  expect same pass '' compare quad same "$good/gated.trace" "$good/open.trace"
  expect missing fail 'no trace' compare quad missing "$good/gated.trace" "$work/none.trace"
  : >"$work/empty.trace"
  expect empty fail 'no clk header' compare quad empty "$good/gated.trace" "$work/empty.trace"
  head -n 1 "$good/open.trace" >"$work/header.trace"
  expect header_only fail 'no clk record' compare quad header_only "$good/gated.trace" "$work/header.trace"
  head -n -50 "$good/open.trace" >"$work/short.trace"
  expect short fail 'trace of the gated build ends at cycle' compare quad short "$good/gated.trace" "$work/short.trace"
  sed '200s/$/ 0/' "$good/open.trace" >"$work/extra.trace"
  expect extra_field fail 'fields' compare quad extra_field "$good/gated.trace" "$work/extra.trace"
  expect other_level fail 'header' compare top other_level "$good/gated.trace" "$good/open.trace"

  # One field changed in a record chosen by the port rules
  python3 - "$good/open.trace" "$work" <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
from gate_lockstep import LEVELS, new_state, step_state

source, work = sys.argv[1:]
lines = open(source).read().splitlines()
names = ["tag", "cycle"] + [name for name, _ in LEVELS["quad"]["kinds"]["clk"]]
state = new_state()
chosen = {}
for number, line in enumerate(lines):
    if line.startswith("#"):
        continue
    fields = line.split()
    record = dict(zip(names[1:], [int(fields[1])] + [int(field, 16) for field in fields[2:]]))
    step_state(state, record)
    if record["q_valid"] == 0:
        chosen.setdefault("data_idle", (number, "q_data"))
    else:
        chosen.setdefault("data_valid", (number, "q_data"))
    if not state["rdata_defined"]:
        chosen.setdefault("rdata_after_write", (number, "ld_rdata"))
    elif record["ld_done"] == 0 and record["reset"] == 0:
        chosen.setdefault("rdata_held", (number, "ld_rdata"))
    chosen.setdefault("status", (number, "q_idle"))
for case in ("data_idle", "data_valid", "rdata_after_write", "rdata_held", "status"):
    if case not in chosen:
        continue
    number, name = chosen[case]
    fields = lines[number].split()
    index = names.index(name)
    fields[index] = format(int(fields[index], 16) ^ 1, "0" + str(len(fields[index])) + "x")
    changed = lines[:number] + [" ".join(fields)] + lines[number + 1:]
    open(f"{work}/{case}.trace", "w").write("\n".join(changed) + "\n")
PYTHON
  for case in data_idle rdata_after_write; do
    if [ -f "$work/$case.trace" ]; then
      expect "$case" pass '' compare quad "$case" "$good/gated.trace" "$work/$case.trace"
    else
      echo "WRONG $case: the trace has no such record"
      failures=$((failures + 1))
    fi
  done
  for case in data_valid:q_data rdata_held:ld_rdata status:q_idle; do
    if [ -f "$work/${case%%:*}.trace" ]; then
      expect "${case%%:*}" fail "${case##*:} gated" compare quad "${case%%:*}" "$good/gated.trace" "$work/${case%%:*}.trace"
    else
      echo "WRONG ${case%%:*}: the trace has no such record"
      failures=$((failures + 1))
    fi
  done
fi

if [ $failures -gt 0 ]; then
  echo "TEST FAIL"
  exit 1
fi
echo "TEST PASS"
