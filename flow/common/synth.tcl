yosys -import
source flow/common/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set out $::env(FLOW_OUT)
set rtl $::env(FLOW_RTL)

# LIBRARIES
# Every flavour is read as cells for the RTL's own kit instances, but only synth_vts are mapped to
set all_libs [corner_libs SS $vt_list]
set map_libs [corner_libs SS $synth_vts]
set flop_lib [lsearch -inline $map_libs *SEQ_${first_tag}VT_SS*]
foreach lib $all_libs {
  read_liberty -lib $lib
}
if {$macros_used} {
  read_liberty -lib $sram_lib
}

# ELABORATION
read_slang --top $top {*}$rtl
hierarchy -check -top $top

# Register arrays are mapped to flops here, one per element, before the memory passes of synth
# can widen them into words, so that the flops keep the RTL's element names (stage[10][0]) and
# pair with the RTL's registers. With --no-implicit-memories instead, slang stores element 0 in
# the top bits, and a one-bit array's flops pair with their mirror elements.
memory_collect
memory_map

# GENERIC SYNTHESIS
# Carry chains become Han-Carlson prefix trees instead of the default lookahead map. No kit adder
# map and no generic ABC: the adders and multipliers go to ABC as plain gates, which maps them
# faster than the kit's FA and HA cells at this clock. Booth encoding stays: the plain array
# was 36 ps faster unplaced but 15 ps slower placed, with 5% more cells.
synth -top $top -flatten -noabc -booth -run begin:fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $top -noabc -run fine:
opt_clean -purge

# MAPPING
# Flops take the name of the register they hold, so that reports, scan rules and equivalence see it
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*}

# CLOCK GATING
# Registers that share an enable get one gate in place of a hold mux each. clockgate drops the
# priority of a synchronous reset over the enable, so those registers first take the reset into
# their enable (dfflegalize to the SDFFCE form), and opt_merge lets them share one OR gate.
# The gate is instantiated by name, so the dont_use list, which keeps ABC off it, does not apply.
if {![info exists clock_gating]} {
  set clock_gating 0
}
if {$clock_gating} {
  set legal_flops {$_DFF_P_ $_DFFE_PP_ $_DFFE_PN_}
  foreach polarity {PP0 PP1 PN0 PN1} {
    lappend legal_flops "\$_SDFF_${polarity}_"
    lappend legal_flops "\$_SDFFCE_${polarity}P_" "\$_SDFFCE_${polarity}N_"
  }
  set legal_args {}
  foreach cell $legal_flops {
    lappend legal_args -cell $cell x
  }
  dfflegalize {*}$legal_args
  opt_merge
  clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 3.9"
close $file

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
# ABC's default script for this mapping, without dc2. The dc2 pass rewrote the Han-Carlson adders
# into OA21 chains: a 30-bit adder of the QR engine arrived at 659 ps with it and 332 ps without.
set abc_script $out/abc.script
set file [open $abc_script w]
puts $file "strash; &get -n; &fraig -x; &put; scorr; dretime; strash; &get -n; &dch -f; &nf -D $abc_delay; &put"
puts $file "buffer; upsize -D $abc_delay; dnsize -D $abc_delay; stime -p"
close $file
abc {*}$liberty_args {*}$dont_use_args -D $abc_delay -constr $constraints -script $abc_script

# CLEAN-UP
# Split nets before insbuf, which otherwise leaves bus bits tied to nothing
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell A Y
check -assert

# OUTPUT
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
if {$macros_used} {
  lappend stat_args -liberty $sram_lib
}
tee -q -o $out/1_synth_cells.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
