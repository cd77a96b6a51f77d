# The assembled top in one session: every level's netlist and parasitics at one corner
source flow/common/platform.tcl
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
file mkdir $out

proc need {path} {
  global check_name
  if {![file readable $path]} {
    puts "FAIL $check_name: missing $path"
    exit 1
  }
  return $path
}

if {$mode ni {func shift}} {
  puts "FAIL $check_name: no mode $mode"
  exit 1
}

# LIBRARIES
# Cells of the one corner, and the SRAMs from their typical views
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty [need $lib_dir/fakeram_256x128.lib]
read_liberty [need $lib_dir/fakeram7_2048x39.lib]

# NETLISTS
# The partitions' modules replace their abstracts, so every copy is timed through its own cells
read_verilog [need $::env(FLAT_LANE_NETLIST)]
read_verilog [need $::env(FLAT_QR_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
if {![link_design pregel_demod]} {
  puts "FAIL $check_name: link_design failed"
  exit 1
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set partitions [concat $lanes u_qr]
foreach inst $partitions {
  if {[get_cells -quiet $inst] eq ""} {
    puts "FAIL $check_name: no instance $inst"
    exit 1
  }
}

# PARASITICS
# The top's SPEF goes first. Read after the partitions', it left the 1,165 nets that cross a
# partition's edge with only their partition part, the lanes' clock inputs and outputs among
# them, and the lanes-to-top hold paths read up to 90 ps worse than on the stitched nets.
read_spef [need $::env(FLAT_TOP_SPEF)]
foreach inst $lanes {
  read_spef -path $inst [need $::env(FLAT_LANE_SPEF)]
}
read_spef -path u_qr [need $::env(FLAT_QR_SPEF)]

report_parasitic_annotation > $out/annotation.rpt
set annotation [read [open $out/annotation.rpt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL $check_name: annotation report not parsed"
  exit 1
}
if {$partial > 0} {
  puts "FAIL $check_name: $partial drivers with part of their net unannotated"
  exit 1
}

# CONSTRAINTS
# The top's SDC of the mode with the sign-off mode's case analysis. The lanes' SRAMs get the
# 10% derate of the lane's own SDC, because only the top's SDC is read here.
# With the trees built, the port budgets count from the registers' mean clock arrival, as in
# the flow and sign-off, and not from the ideal edge.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [need [dict get {func constraints/pregel_demod.sdc shift constraints/pregel_demod_shift.sdc} $mode]]
read_sdc [need constraints/signoff_$mode.sdc]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "$check_name at $corner in $mode, clocks $::env(FLAT_CLOCKS), $unannotated drivers without parasitics"

# The tree that holds a pin: a partition instance or the top
proc level_of {name} {
  if {[regexp {^(u_lane[0-3]|u_qr)/} $name -> inst]} {
    return $inst
  }
  return top
}
