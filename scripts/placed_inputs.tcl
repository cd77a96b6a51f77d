# Netlist and placement-estimated parasitics of a placed database, in place of the final files
source flow/common/platform.tcl
read_db $::env(PLACED_DB)
foreach lib [concat [corner_libs SS $vt_list] [glob $lib_dir/fakeram*_256x128.lib $lib_dir/fakeram7_2048x39.lib] $::env(PLACED_LIBS)] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_OUT).spef
write_verilog $::env(PLACED_OUT).v
