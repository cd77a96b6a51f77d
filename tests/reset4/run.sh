#!/bin/bash
# Usage: tests/reset4/run.sh [RTL folder], by default rtl/ of this checkout
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=build/bench2/reset4

# RTL COPY
# Icarus 13 rejects two constructs of the lane, so the copy rewrites each in place with the same meaning:
# the unpacked array parameter ORDER in lane_soft.sv and the bit selects of the variably indexed word
# fifo[fifo_head] in detector_lane.sv. A rewrite that no longer matches stops the run.
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
for folder in common qr_engine detector_lane top; do
  files=("$rtl/$folder"/*.sv)
  if [ ! -e "${files[0]}" ]; then
    echo "no RTL in $rtl/$folder"
    exit 1
  fi
  cp "${files[@]}" "$build/rtl/"
done

rewrite() {
  local file=$1 pattern=$2 replacement=$3
  if ! grep -qF "$pattern" "$build/rtl/$file"; then
    echo "rewrite for Icarus no longer matches in $file: $pattern"
    exit 1
  fi
  python3 - "$build/rtl/$file" "$pattern" "$replacement" <<'EOF'
import sys
path, pattern, replacement = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(pattern, replacement))
EOF
}

rewrite lane_soft.sv "localparam int ORDER [8] = '{6, 7, 4, 5, 2, 3, 0, 1};" \
  "localparam logic [23:0] ORDER = {3'd1, 3'd0, 3'd3, 3'd2, 3'd5, 3'd4, 3'd7, 3'd6};"
rewrite lane_soft.sv "level = ORDER[pick_step];" "level = int'(ORDER[3*pick_step +: 3]);"
rewrite detector_lane.sv "out_data_n <= ~fifo[fifo_head][59:0];" "out_data_n <= ~60'(fifo[fifo_head]);"
rewrite detector_lane.sv "out_last_n <= ~fifo[fifo_head][60];" "out_last_n <= ~1'(fifo[fifo_head] >> 60);"

# BUILD
# Packages go first so that every module sees them.
sources=()
for file in "$build"/rtl/*.sv; do
  case "$file" in *_pkg.sv) sources=("$file" "${sources[@]}") ;; *) sources+=("$file") ;; esac
done
if ! iverilog -g2012 -o "$build/reset4.vvp" -s reset4_tb tests/reset4/reset4_tb.sv "${sources[@]}" \
    tests/models/*.v > "$build/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# RUN
vvp -n "$build/reset4.vvp" > "$build/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |samples from|passed, ' "$build/run.log"
if [ $status -ne 0 ] || ! grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"; then
  echo "four-state reset check failed, see $build/run.log"
  exit 1
fi
