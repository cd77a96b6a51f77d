source flow/common/back_end.tcl
set stage_input $::env(FLOW_OUT)/5_2_groute.odb
set stage_corners ss
source flow/common/open_corners.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/reports/5_3_route_drc.rpt \
  -droute_end_iter $droute_iterations -verbose 1
write_db $out/5_3_route.odb

# CHECKS
source flow/common/route_checks.tcl
