#!/usr/bin/env bash
# Runs make check-floorplan and judges one part of it: "floorplan" fails on
# any miss but the utilization target, "utilization" fails only on that one,
# so that an open utilization can stand in signoff/pending on its own.
set -u
cd "$(dirname "$0")/.."
part=${1:-}
log=$(mktemp)
make --no-print-directory check-floorplan "${@:2}" > "$log" 2>&1
status=$?
cat "$log"
misses=$(sed -nE 's/^check-floorplan: ([0-9]+) misses$/\1/p' "$log")
utilization_missed=0
grep -q '^FAIL  utilization ' "$log" && utilization_missed=1
all_met=0
grep -q '^check-floorplan: all met$' "$log" && all_met=1
rm -f "$log"
if [ "$status" -eq 0 ] && [ "$all_met" -eq 1 ]; then
  exit 0
fi
if [ -z "$misses" ]; then
  echo "floorplan check: no result line, the check did not run through"
  exit 1
fi
case "$part" in
  floorplan)
    if [ "$misses" -eq 1 ] && [ "$utilization_missed" -eq 1 ]; then
      echo "floorplan check: every target met but utilization, which is judged on its own"
      exit 0
    fi
    exit 1;;
  utilization)
    if [ "$utilization_missed" -eq 1 ]; then
      exit 1
    fi
    echo "floorplan check: utilization met"
    exit 0;;
  *)
    echo "floorplan check: the part is floorplan or utilization"
    exit 1;;
esac
