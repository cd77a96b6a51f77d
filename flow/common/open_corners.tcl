# Opens a stage after placement from stage_input, with one scene for each corner in stage_corners
source flow/common/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $threads
read_db $stage_input

# TIMING LIBRARIES
define_corners {*}$stage_corners
foreach corner $stage_corners {
  foreach lib [corner_libs [string toupper $corner] $vt_list] {
    read_liberty -corner $corner $lib
  }
  if {$macros_used} {
    read_liberty -corner $corner $sram_lib
  }
}
