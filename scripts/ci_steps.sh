#!/usr/bin/env bash
# Runs the landing checks and prints one summary line.
# A step whose name stands as a key in signoff/pending is reported as open
# and does not fail the run; every other failure does.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
open=0

is_pending() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  elif is_pending "$name"; then
    echo "ci: $name failed and is listed in signoff/pending"
    tail -20 "build/ci/$name.log"
    open=$((open + 1))
  else
    echo "ci: $name FAILED"
    tail -40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

run() {
  local name=$1
  shift
  echo "ci: $name started $(date +%T)"
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $?
}

# MODEL AND CASES
run model_selftest python3 -m unittest discover -s model
run cases_current bash -c 'rm -rf build/ci/cases && python3 model/make_cases.py --out build/ci/cases > /dev/null && diff -r -x README.rst build/ci/cases tests/cases'
run rq_peak_current bash -c 'rm -rf build/ci/rq_peak && python3 model/make_cases.py --scratch rq_peak --out build/ci/rq_peak > /dev/null && diff -r -x README.rst build/ci/rq_peak tests/rq_peak'
run rq_bypass_current bash -c 'rm -rf build/ci/rq_bypass && python3 model/make_cases.py --scratch rq_bypass --out build/ci/rq_bypass > /dev/null && diff -r -x README.rst build/ci/rq_bypass tests/rq_bypass'
run front_bypass_current bash -c 'rm -rf build/ci/front_bypass && python3 model/make_cases.py --scratch front_bypass --out build/ci/front_bypass > /dev/null && diff -r -x README.rst build/ci/front_bypass tests/front_bypass'
run both_bypass_current bash -c 'rm -rf build/ci/both_bypass && python3 model/make_cases.py --scratch both_bypass --out build/ci/both_bypass > /dev/null && diff -r -x README.rst build/ci/both_bypass tests/both_bypass'
run both_short_current bash -c 'rm -rf build/ci/both_short && python3 model/make_cases.py --scratch both_short --out build/ci/both_short > /dev/null && diff -r -x README.rst build/ci/both_short tests/both_short'
run dense_bypass_current bash -c 'rm -rf build/ci/dense_bypass && python3 model/make_cases.py --scratch dense_bypass --out build/ci/dense_bypass > /dev/null && diff -r -x README.rst build/ci/dense_bypass tests/dense_bypass'

# FRONT TABLE AT SIX LANES
run lanes make --no-print-directory check-lanes LANES_BUILD=build/ci/lanes

# THE VALVE SCHEDULER'S STALLS IN OVERLOAD
run check-valve-stalls make --no-print-directory check-valve-stalls VALVE_STALLS_BUILD=build/ci/valve_stalls

# COMPARE LANES IN THE WORKLOAD'S POWER WINDOW
run power_window make --no-print-directory check-power-window POWER_WINDOW_BUILD=build/ci/power_window

# FUNCTION, THEN LAYOUT
# The function checks run alone on twelve threads. Beside the layout, sign-off's
# analysis of one mutant (24, a BIST collar flag never reset) did not finish in
# its time, so the mutant stayed a survivor and the main draw fell to 25 of 30.
run function signoff run signoff/elbaite_dvm.toml --only lock,design,bench,coverage,mutants -j 12 --out build/ci/function
# Sign-off passes a run whose only failures are listed in signoff/pending, so
# its open checks are counted here.
function_open=$(grep '^SIGNOFF' build/ci/function.log | grep -o 'open: [a-z, ]*' | sed 's/^open: //')
if [ -n "$function_open" ]; then
  echo "ci: function checks open (listed in signoff/pending): $function_open"
  open=$((open + $(echo "$function_open" | tr ',' '\n' | grep -c .)))
fi
echo "ci: layout started $(date +%T)"
make --no-print-directory place > build/ci/layout.log 2>&1
layout_status=$?
if [ "$layout_status" -eq 0 ]; then
  bash scripts/floorplan_check.sh floorplan >> build/ci/layout.log 2>&1
  layout_status=$?
fi
record layout "$layout_status"
# The utilization target on its own, so that it can stand in signoff/pending
# while every other floorplan and scan target still fails the layout.
if [ "$layout_status" -eq 0 ]; then
  run utilization bash scripts/floorplan_check.sh utilization
fi

# EQUIVALENCE AND EARLY SIGN-OFF OF THE PLACED DESIGN
if [ "$layout_status" -eq 0 ]; then
  run equiv make --no-print-directory equiv
  run early signoff run signoff/elbaite_dvm.toml --early build/flow/elbaite_dvm_placed.def -j 6 --out build/ci/early
else
  echo "ci: equiv and early not run, the layout failed"
  failed=$((failed + 2))
fi

# RELEASE 1.2'S FUNCTION
# The run queue's proof and the lockstep comparison with release 1.2's RTL
run run_fifo_tail make --no-print-directory check-run-fifo-tail
run release_compare make --no-print-directory check-release-compare

echo "ci: $open open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
