set stage_input $::env(FLOW_OUT)/3_pdn.odb
source flow/common/open.tcl
set block [ord::get_db_block]
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl

# SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# GLOBAL PLACEMENT
# Where the level asks for timing-driven placement, the placer's own repair is kept virtual, so
# that buffers are made once, after the chains are stitched.
# A level may also ask for routability-driven placement, which inflates the cells of congested
# tiles and spreads them before the route.
set place_args {}
if {[info exists place_routability_driven] && $place_routability_driven} {
  lappend place_args -routability_driven
}
if {$place_timing_driven} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density {*}$place_args
} else {
  global_placement -density $place_density {*}$place_args
}
# A level may move cells after the first placement in a hook of its own, which places again
if {[file exists flow/$level/global_place_hook.tcl]} {
  source flow/$level/global_place_hook.tcl
}
source flow/common/scan_stitch.tcl

# TIE CELLS
# Synthesis maps every constant to one tie cell. In the QR engine of run signoff_clean_build_5 its
# net reached 23 registers across the block, and 15 of them read up to 453 ps of slew at FF
# against 320 after both ECO rounds. Every load gets a tie cell of its own beside it, which the
# detailed placement then legalizes. At the floorplan the loads are not placed yet, and the ties
# left at the core's corner failed the grid's connectivity check.
foreach tie [list $tie_low $tie_high] {
  lassign $tie tie_cell tie_port
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_cell/$tie_port]
}

write_db $out/4_1_global.odb
