source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $out_dir/5_1_groute.odb

# FILL
# Fillers go in ahead of the router, so that no filler lands against a routed wire
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $droute_iterations -verbose 1
write_db $out_dir/5_2_route.odb

set markers [llength [[ord::get_db_block] getMarkerCategories]]
set summary [open $report_dir/5_route_summary.txt w]
puts $summary "drc_report $report_dir/5_route_drc.rpt"
close $summary
