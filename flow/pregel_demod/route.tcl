source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $out_dir/5_1_groute.odb

# DETAILED ROUTE
# Every iteration writes its own marker report (5_3_route_drc.rpt-N.rpt), so that a run can be
# read while it goes on. DROUTE_END_ITER caps the last iteration for a first look (1 still runs
# two). Such a run is made outside make, so that no stamp marks its database as the full route.
set_routing_layers -signal M2-M7 -clock M6-M7
set passes [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : $droute_iterations}]
detailed_route -output_drc $report_dir/5_3_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $passes -verbose 1

write_db $out_dir/5_3_route.odb

