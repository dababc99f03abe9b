#!/usr/bin/env bash
# Runs the whole sign-off on the final layout, then the project's own checks,
# and prints one summary line. A step whose name stands as a key in
# signoff/pending is reported as open and does not fail the run.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_steps
mkdir -p "$out"
passed=0
failed=0
open=0

is_pending() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

run() {
  local name=$1
  shift
  echo "signoff: $name started $(date +%T)"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -3 "$out/$name.log"
  if [ "$status" -eq 0 ]; then
    echo "signoff: $name passed"
    passed=$((passed + 1))
  elif is_pending "$name"; then
    echo "signoff: $name failed and is listed in signoff/pending"
    open=$((open + 1))
  else
    echo "signoff: $name FAILED"
    failed=$((failed + 1))
  fi
}

# SIGN-OFF OF RECORD
# SIGNOFF OPEN (every failure pending) exits 0, SIGNOFF FAIL exits 1.
run signoff signoff run signoff/elbaite_dvm.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_ARGS:-}

# OWN CHECKS
# The utilization target is judged on its own, so that it can stand in
# signoff/pending while the floorplan's other targets still fail.
run check-floorplan bash scripts/floorplan_check.sh floorplan
run utilization bash scripts/floorplan_check.sh utilization
for check in check-clocks check-row-gaps check-topmetal2 check-no-x \
  check-scan check-bist-netlist check-run-queue check-valve-stalls check-lanes check-power-window check-reset-sweep \
  check-release-compare check-run-fifo-tail; do
  run "$check" make --no-print-directory "$check"
done

# Each timing model takes a session of one thread, three side by side
run views make --no-print-directory views VIEWS_JOBS=3 NUM_CORES=1

echo "signoff: $open open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
