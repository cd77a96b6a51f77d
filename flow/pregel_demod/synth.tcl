yosys -import

source [file dirname [info script]]/settings.tcl

set out_dir $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
set clock_period 941

# LIBRARIES
# Cells and SRAMs are read as black boxes so that the wrappers' instances stay as written
# The lane's SRAM wrapper is among the common files, so its macro is read too
set liberty_files [concat [corner_libs SS] $sram_lib $lib_dir/fakeram_256x128.lib]
foreach file $liberty_files {
  read_liberty -lib -ignore_miss_func $file
}

# ELABORATION
# The partitions are hardened on their own, so only their ports are read here
set blackboxes {}
foreach partition $partitions {
  lappend blackboxes --blackboxed-module $partition
}
read_slang --top pregel_demod {*}$blackboxes {*}$rtl_files
hierarchy -check -top pregel_demod

# KEPT NETS
# rx_ready is prepared in the spine for both outcomes of the beat in the port register, and the
# beat selects between them at the west pin. Without a boundary, ABC folds the select into the
# occupancy and slot terms and puts the port register's copy at the head of that chain, so the
# path leaves the pin and comes back (-50.5 ps at placement, run pregel_demod_real_place).
setattr -set keep 1 pregel_demod/w:u_buffer.ready_taken pregel_demod/w:u_buffer.ready_kept

# GENERIC SYNTHESIS
# As in the partitions: no adder map and no generic ABC, so the adders reach ABC as plain gates
synth -top pregel_demod -flatten -noabc -booth

# Registers take the name of the signal they drive, which the SDC and the scan script use
yosys rename -wire
opt -purge

# MAPPING
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set map_libs [corner_libs SS $synth_vts]
dfflibmap -liberty [lsearch -inline $map_libs *SEQ_RVT_SS*] {*}$dont_use_args
opt

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach file $map_libs {
  lappend liberty_args -liberty $file
}
abc {*}$liberty_args {*}$dont_use_args -D $clock_period -constr $constraints
opt_clean -purge

# CLEAN-UP
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped

set stat_args {}
foreach file [concat [corner_libs SS] $sram_lib] {
  lappend stat_args -liberty $file
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

# The front end keeps the partitions' default parameters on their instances, and the netlist
# readers of the later stages take none, so they are dropped here.
set netlist [open $out_dir/1_synth.v]
set text [read $netlist]
close $netlist
foreach partition $partitions {
  regsub -all "$partition #\\(\[^;\]*?\n  \\) " $text "$partition " text
}
set netlist [open $out_dir/1_synth.v w]
puts -nonewline $netlist $text
close $netlist
