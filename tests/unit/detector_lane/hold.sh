#!/bin/bash
# Usage: tests/unit/detector_lane/hold.sh [RTL folder [run ...]], for example a mutated copy of rtl/ under build/
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${1:-rtl}
shift $(( $# > 0 ? 1 : 0 ))
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("stall +seed=1 +drain=2" "stall +seed=2 +drain=3" "overlap +seed=3 +drain=2" "overlap +seed=4 +drain=3")
fi
build=${LANE_BUILD:-$root/build/lane_unit}/hold
mkdir -p "$build"

k=$(sed -n 's/^ *parameter int K = \([0-9]*\).*/\1/p' "$rtl/detector_lane/detector_lane.sv" | head -1)
if [ -z "$k" ]; then
  echo "FAIL: no default K in $rtl/detector_lane/detector_lane.sv"
  exit 1
fi
if ! python3 tests/unit/detector_lane/lane_reference.py --k "$k" --cases tests/cases/unit --out "$build/cases" \
    > "$build/cases.log" 2>&1; then
  echo "FAIL: reference, see $build/cases.log"
  exit 1
fi

if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module lane_hold_tb -Mdir "$build/obj" -o lane_hold_tb \
    "$rtl/common/sram_256x128.sv" tests/models/fakeram_256x128.v "$rtl"/detector_lane/*.sv \
    tests/unit/detector_lane/detector_lane_tb.sv tests/unit/detector_lane/lane_hold_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

# RUNS
# At a drain of 2 or 3% a tone takes far longer than the 16-cycle frame to leave, so the lane must stop
# and start again around almost every beat. A run that shows no such slowdown has not tested the hold.
passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run// /_}
  name=${name//+/}
  log=$build/$name.log
  timeout 120 "$build/obj/lane_hold_tb" +test=$run +cases="$build/cases" > "$log" 2>&1
  rate=$(sed -n 's/^FIGURE cycles_per_tone \([0-9.]*\)$/\1/p' "$log")
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log" && [ -n "$rate" ] \
      && [ "$(echo "$rate > 32" | bc)" -eq 1 ]; then
    passed=$((passed + 1))
    echo "PASS $run: $(grep 'tones,' "$log"), $rate cycles per tone"
  else
    failed=$((failed + 1))
    echo "FAIL $run: ${rate:-no} cycles per tone"
    grep -E "BENCH FAIL|beat |tones," "$log" | head -6
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
