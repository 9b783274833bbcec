#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    Checks of every landing
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run_step name command...
run_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  mkdir -p build/ci
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s, $log)"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes with the verdict PASS, PARTIAL or OPEN (every miss
# listed in signoff/pending), never FAIL or ERROR.
SIGNOFF_STEP='
  signoff run "$0" --out "$1" "${@:2}" | tee "$1.txt"
  status=${PIPESTATUS[0]}
  [ "$status" = 0 ] && tail -n 1 "$1.txt" | grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)"
'

# signoff_step name config out [options...]
signoff_step() {
  local name=$1 config=$2 out=$3
  shift 3
  run_step "$name" bash -c "$SIGNOFF_STEP" "$config" "$out" "$@"
}

# The two function checks take minutes each, so they run beside the rest
# and are collected at the end.
background_signoff() {
  local name=$1 config=$2 out=$3
  shift 3
  mkdir -p build/ci
  ( bash -c "$SIGNOFF_STEP" "$config" "$out" "$@" >"build/ci/$name.log" 2>&1
    echo $? >"build/ci/$name.status" ) &
}

collect_signoff() {
  local name=$1
  run_step "$name" bash -c 'wait_for=build/ci/$0.status
    while [ ! -f "$wait_for" ]; do sleep 5; done
    cat build/ci/$0.log
    [ "$(cat "$wait_for")" = 0 ]' "$name"
}

rm -f build/ci/*.status

# ------------------------------------------------------------------
# Testbench, coverage and mutants, beside the rest
# ------------------------------------------------------------------

background_signoff signoff-quad-function signoff/wfc_quad.toml build/signoff-quad-ci -j 5 --only lock,design,bench,coverage,mutants
background_signoff signoff-top-function signoff/wfc_top.toml build/signoff-top-ci -j 5 --only lock,design,bench,coverage,mutants

# ------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------

run_step model-tests python3 model/test_model.py
run_step cases-current bash -c 'rm -rf build/ci/cases && python3 tests/gen_cases.py --out build/ci/cases && diff -r -x README.rst -x quad tests/cases build/ci/cases'
run_step quad-cases-current bash -c 'rm -rf build/ci/quad-cases && python3 tests/gen_quad_cases.py --out build/ci/quad-cases && diff -r -x README.rst tests/cases/quad build/ci/quad-cases'
run_step cases-consistent bash -c 'python3 model/wfc_system.py tests/cases/*.cmd'

# The make runs add the clock gate checks, which reach inside both levels
# and so stay out of the sign-off runs, and the lockstep runs with every
# gate open. They also run the partition's own bench.
run_step sim-gating make sim THREADS=4
run_step sim-gates-bad make sim-gates-bad THREADS=4
run_step sim-lockstep make sim-lockstep THREADS=4
run_step sim-lockstep-bad make sim-lockstep-bad THREADS=4


# ------------------------------------------------------------------
# Partition through global placement, and equivalence
# ------------------------------------------------------------------

run_step quad-placement make flow-quad-place
run_step quad-equivalence make equiv-quad-place
run_step floorplan-check make flow-check-quad-place
run_step floorplan-check-bad make flow-check-test-quad

# ------------------------------------------------------------------
# Constraints and taps before routing
# ------------------------------------------------------------------

signoff_step early-quad signoff/wfc_quad.toml build/signoff-quad-early --early build/flow/quad/4_place.def
run_step synth-top make synth-top
signoff_step early-top signoff/wfc_top.toml build/signoff-top-early --early build/synth/wfc_top/wfc_top.v -D quad_views=build/synth/no_abstract

collect_signoff signoff-quad-function
collect_signoff signoff-top-function

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
