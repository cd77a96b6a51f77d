# The route checks alone, on the routed database or on another one given by CHECK_DB
set stage_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_OUT)/5_3_route.odb"}]
set stage_corners ss
source flow/common/open_corners.tcl
set block [ord::get_db_block]
source flow/common/route_checks.tcl
