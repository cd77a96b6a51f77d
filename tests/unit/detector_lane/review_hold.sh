#!/bin/bash
# Runs the lane bench at several drain rates of the top's buffer and reports how often the hold acts and how full the output FIFO gets.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_BUILD:-$root/build/lane_unit}/review_hold
cd "$root"
mkdir -p "$build"

k=$(sed -n 's/^ *parameter int K = \([0-9]*\).*/\1/p' rtl/detector_lane/detector_lane.sv | head -1)
if ! python3 tests/unit/detector_lane/lane_reference.py --k "$k" --cases tests/cases/unit --out "$build/cases" \
    > "$build/cases.log" 2>&1; then
  echo "FAIL: reference"
  exit 1
fi

if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module review_hold_tb -Mdir "$build/obj" -o review_hold_tb \
    rtl/common/sram_256x128.sv tests/models/fakeram_256x128.v rtl/detector_lane/*.sv \
    tests/unit/detector_lane/detector_lane_tb.sv tests/unit/detector_lane/review_hold_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

# RUNS
# The stall test's own drain of 30%, then 10% and 2%, and the overlap test for writes that meet the read.
faults=0
for run in "stall" "stall +drain=10" "stall +drain=2" "overlap"; do
  log=$build/${run//[ +=]/_}.log
  timeout 300 "$build/obj/review_hold_tb" +test=${run%% *} ${run#* } +cases="$build/cases" > "$log" 2>&1
  line=$(grep "^HOLD" "$log")
  if ! grep -q "^BENCH PASS$" "$log" || [ -z "$line" ]; then
    echo "FAIL $run: $(grep -m1 'BENCH FAIL' "$log")"
    faults=$((faults + 1))
    continue
  fi
  echo "PASS $run: $line"
  held=$(echo "$line" | sed -n 's/.*held \([0-9]*\) cycles.*/\1/p')
  deepest=$(echo "$line" | sed -n 's/.*FIFO at most \([0-9]*\) of.*/\1/p')
  if [ "$run" = "stall" ] && [ "$held" -eq 0 ]; then
    echo "FAULT: the stall test never holds the lane"
    faults=$((faults + 1))
  fi
  if [ "$held" -gt 0 ] && [ "$deepest" -lt 4 ]; then
    echo "FAULT: the lane is held with the output FIFO at $deepest of 4"
    faults=$((faults + 1))
  fi
done
[ "$faults" -eq 0 ]
