#!/bin/bash
# Builds the qr_engine unit testbench with Verilator and runs every test.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${QR_UNIT_BUILD:-$root/build/qr_unit}/sim
mkdir -p "$build"
cd "$root"

if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module qr_engine_tb -Mdir "$build" -o qr_engine_tb \
    rtl/qr_engine/*.sv tests/unit/qr_engine/qr_engine_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in back_to_back gaps "gaps +seed=7" sparse reset; do
  name=${test// /_}
  name=${name//+/}
  log=$build/$name.log
  # Every flop starts from a random value, as after power-up
  "$build/qr_engine_tb" +verilator+rand+reset+2 +verilator+seed+$((passed + failed + 1)) +test=$test > "$log" 2>&1
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $test: $(grep -E 'beats of|FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $test"
    grep -E "BENCH FAIL|errors" "$log" | head -12
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
