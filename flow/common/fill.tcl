source flow/common/back_end.tcl
set stage_input $::env(FLOW_OUT)/5_3_route.odb
set stage_corners ss
source flow/common/open_corners.tcl
source flow/common/fill_cells.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/6_1_fill.odb
