source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)
read_db $out/5_3_route.odb
set block [ord::get_db_block]

# The partitions' checks: a net without wires or an antenna violation fails, and the router's
# markers are counted from its last report
source flow/common/route_checks.tcl
