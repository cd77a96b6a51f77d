#!/bin/bash
# Usage: tests/bench/run.sh [test ...], for example tests/bench/run.sh workload backpressure
set -u
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-rtl}
period_ns=0.941
runs=(
  "+test=directed"
  "+test=workload"
  "+test=n234"
  "+test=idle"
  "+test=backpressure +seed=1"
  "+test=backtoback"
  "+test=errors"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=reset_both"
  "+test=apb"
  "+test=backpressure +seed=2 +case=extremes"
)

# BUILD
# Packages go first so that every module sees them.
sources=()
for folder in "$rtl"/common "$rtl"/qr_engine "$rtl"/detector_lane "$rtl"/top; do
  files=("$folder"/*.sv)
  if [ ! -e "${files[0]}" ]; then
    echo "no RTL in $folder"
    exit 1
  fi
  for file in "${files[@]}"; do
    case "$file" in *_pkg.sv) sources=("$file" "${sources[@]}") ;; *) sources+=("$file") ;; esac
  done
done
sources+=(tests/models/*.v)

mkdir -p "$build/logs"
start=$(date +%s.%N)
if ! TMPDIR=/tmp verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
    --top-module pregel_demod_tb --Mdir "$build/obj" -o Vpregel_demod_tb \
    tb/pregel_demod_tb.sv "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
printf 'built in %.0f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
selected=()
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ $# -eq 0 ]; then
    selected+=("$run")
  else
    for wanted in "$@"; do
      [ "$wanted" = "$name" ] && selected+=("$run")
    done
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "no run matches: $*"
  exit 1
fi

passed=0
failed=0
total_time=0
for run in "${selected[@]}"; do
  label=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build/logs/$label.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/Vpregel_demod_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_time=$(echo "$total_time + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  figure=$(grep -h '^FIGURE' "$log" | head -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-28s %6.1f s  %s\n' "$verdict" "$label" "$seconds" "$figure"
  if [ $verdict = FAIL ]; then
    grep -m 5 'BENCH FAIL\|%Error\|Assertion' "$log" | sed 's/^/     /'
  fi
done
printf 'runs took %.1f s\n' "$total_time"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
