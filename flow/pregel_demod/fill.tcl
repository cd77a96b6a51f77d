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
global_connect
check_placement -verbose

write_db $out_dir/6_1_fill.odb
