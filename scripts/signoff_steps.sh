#!/usr/bin/env bash
# Runs the whole sign-off of release 1.2 on the ECO layout, then the
# project's own checks, and prints one summary line. A step whose name stands as a key in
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

# RELEASE 1.1 BASE
# The frozen design must rebuild release 1.1's routed DEF exactly, since the
# ECO starts from it.
run check-base sha256sum -c eco/release_1_1.def.sha256

# SIGN-OFF OF RECORD
# Release 1.2, the ECO configuration. SIGNOFF OPEN (every failure pending)
# exits 0, SIGNOFF FAIL exits 1.
run signoff signoff run signoff/elbaite_dvm_eco.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_ARGS:-}

# OWN CHECKS
# On the ECO layout and the patched copy. The placement check reads release
# 1.1's placement, which the ECO keeps.
eco=build/eco
eco_results=build/flow/results/ihp-sg13g2/elbaite_dvm/eco
eco_rtl="$eco/src/rtl/dvm_pkg.sv $(ls $eco/src/rtl/*.sv | grep -v '/dvm_pkg.sv$' | sort | tr '\n' ' ')"
copy=(SOURCE_ROOT=$eco/src/ "RTL_SOURCES=$eco_rtl")
netlist=(GATE_NETLIST=$eco_results/6_final.v SCAN_LISTING=build/flow/reports/ihp-sg13g2/elbaite_dvm/base/scan_chains.rpt
  NETLIST_SIM_BUILD=$eco/netlist_sim)
run check-floorplan make --no-print-directory check-floorplan
run check-clocks make --no-print-directory check-clocks REPORTS=$PWD/build/flow/reports/ihp-sg13g2/elbaite_dvm/eco
run check-row-gaps make --no-print-directory check-row-gaps FINAL_DEF=$eco/results/6_final.def
run check-topmetal2 make --no-print-directory check-topmetal2 FINAL_GDS=$eco/results/6_final.gds
run check-no-x make --no-print-directory check-no-x "${copy[@]}"
run check-scan make --no-print-directory check-scan "${copy[@]}" "${netlist[@]}"
run check-bist-netlist make --no-print-directory check-bist-netlist "${copy[@]}" "${netlist[@]}"
run check-run-queue make --no-print-directory check-run-queue "${copy[@]}" RUN_QUEUE_BUILD=$eco/run_queue
run check-reset-sweep make --no-print-directory check-reset-sweep "${copy[@]}" RESET_SWEEP_BUILD=$eco/reset_sweep

# Each timing model takes a session of one thread, three side by side
run views make --no-print-directory views VIEWS_JOBS=3 NUM_CORES=1 VIEWS_LAYOUT=$eco_results/6_final.odb \
  VIEWS_DEF=$eco/results/6_final.def VIEWS_GDS=$eco/results/6_final.gds VIEWS_DIR=$eco/views

echo "signoff: $open open (listed in signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
