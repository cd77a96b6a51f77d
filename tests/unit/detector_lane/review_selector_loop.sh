#!/bin/bash
# Times the selector's step loop alone on the ASAP7 SS libraries at each K given (default 4 8 12): frontier registers back to themselves through the offer compares, with the flow's adder mapping.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_BUILD:-$root/build/lane_unit/selector_loop}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
mkdir -p "$build/lib"
cd "$root"

for group in SIMPLE AO OA INVBUF; do
  gunzip -c "$platform"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$build/lib/${group}_RVT.lib"
done
cp "$platform"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$build/lib/SEQ_RVT.lib"

liberty=""
for lib in "$build"/lib/*.lib; do
  liberty="$liberty -liberty $lib"
done

status=0
for k in ${@:-4 8 12}; do
  out=$build/k$k
  mkdir -p "$out"

  # SYNTHESIS
  cat > "$out/synth.ys" <<EOS
read_slang -G K=$k -G PASS=12 -G SYMBOLS=30 -G OUT_SYMBOLS=35 rtl/detector_lane/lane_selector.sv
synth -top lane_selector -flatten -noabc -booth -run begin:fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top lane_selector -noabc -run fine:
splitnets
rename -wire t:\$_*DFF*
dfflibmap -liberty $build/lib/SEQ_RVT.lib
abc -D 941 $liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean
write_verilog -noattr $out/lane_selector.v
EOS
  TMPDIR=/tmp yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null

  # LOOP TIMING
  # Ports get no delay, so the worst path between frontier registers is the step loop itself.
  cat > "$out/timing.tcl" <<EOS
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob $build/lib/*.lib] {
  read_liberty \$lib
}
read_verilog $out/lane_selector.v
link_design lane_selector
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set_max_fanout 24 [current_design]
repair_design -buffer_gain 4
# The staging bank is loaded once a level and is not part of the loop
set frontier {}
foreach cell [get_cells -filter "ref_name =~ DFF*" {*offer_* *other_* *low_metric* *high_metric* *low_first*}] {
  if {![string match staged_* [get_full_name \$cell]]} {
    lappend frontier \$cell
  }
}
puts "frontier registers [llength \$frontier]"
report_checks -path_delay max -from \$frontier -to \$frontier -fields {fanout} -digits 0
EOS
  openroad -no_splash -exit "$out/timing.tcl" > "$out/timing.log" 2>&1 || true
  slack=$(awk '/slack \((VIOLATED|MET)\)/ {print $1}' "$out/timing.log" | head -1)
  cells=$(awk '/data arrival time/ {exit} / [v^] .*\/[A-Z]+ \(/ && !/\/(CLK|D) \(/ {c++} END {print c - 1}' "$out/timing.log")
  registers=$(sed -n 's/^frontier registers //p' "$out/timing.log")
  if [ -z "$slack" ] || [ -z "$registers" ] || [ "$registers" -eq 0 ]; then
    echo "FAIL K=$k: no loop path in $out/timing.log"
    status=1
    continue
  fi
  echo "K=$k step loop slack $slack ps through $cells cells after the launching flop, $registers frontier registers"
  if awk "BEGIN {exit !($slack < 0)}"; then
    status=1
  fi
done
exit $status
