source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_3_route.odb

# FILL
# Fillers go in after the router, as in the kit's own flow. Placed before it, they tripled the
# router's M1 shapes and took it past 10 GB at 15% of its first pass (run pregel_demod_route_5).
# Each flavour in use needs its own, because a filler carries its flavour's implant.
set fillers {}
foreach tag {R L SL} {
  lappend fillers {*}[string map [list _ASAP7_75t_R _ASAP7_75t_$tag] $fill_cells]
}
filler_placement $fillers

# SUPPLY PINS
# global_connect skips dont_touch instances, which left the H-tree's buffers with their supply
# pins open since the tree stage, so the mark is lifted around it
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "supply pins joined on [llength $kept] dont_touch instances"
check_placement -verbose

write_db $out_dir/6_1_fill.odb
