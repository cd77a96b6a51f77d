source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $out_dir/5_1_groute.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M6-M7
# DROUTE_END_ITER caps the last iteration for a first look (1 still runs two). Such a run is made
# outside make, so that no stamp marks its database as the full route.
set passes [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : $droute_iterations}]
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $passes -verbose 1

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

write_db $out_dir/5_2_route.odb

set summary [open $report_dir/5_route_summary.txt w]
puts $summary "passes $passes"
puts $summary "drc_report $report_dir/5_route_drc.rpt"
close $summary
