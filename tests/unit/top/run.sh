#!/bin/bash
# Smoke test and handshake test of the top level: builds the top with the partitions' RTL and runs top_tb and
# handshake_tb.
# STANDINS=folder replaces the partitions by behavioural models of the same names and adds data checks.
set -u
cd "$(dirname "$0")/../../.."

out=build/top_unit
mkdir -p "$out"
export TMPDIR=/tmp

partitions=()
plusargs=()
if [ -n "${STANDINS:-}" ]; then
  partitions=("$STANDINS"/*.sv)
  plusargs=(+standins)
else
  for level in qr_engine detector_lane; do
    if ! ls rtl/"$level"/*.sv >/dev/null 2>&1; then
      echo "missing RTL of $level"
      echo "0 passed, 1 failed"
      exit 1
    fi
    partitions+=(rtl/"$level"/*.sv)
  done
fi

status=0
for bench in top_tb handshake_tb; do
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$bench" \
      -Mdir "$out/$bench" -o "$bench" \
      rtl/common/*.sv rtl/top/*.sv "${partitions[@]}" tests/models/*.v tests/unit/top/"$bench".sv \
      >"$out/$bench.build.log" 2>&1; then
    tail -20 "$out/$bench.build.log"
    echo "$bench: 0 passed, 1 failed"
    status=1
    continue
  fi

  "$out/$bench/$bench" "${plusargs[@]}" | tee "$out/$bench.log"
  result=$(grep -v "^- " "$out/$bench.log" | tail -1)
  if grep -q "^%Error" "$out/$bench.log"; then
    echo "$bench: simulation reported errors"
    status=1
  fi
  case "$result" in
    *" passed, 0 failed") ;;
    *) status=1 ;;
  esac
done
exit $status
