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
# The router writes one "violation type" entry for each marker that it leaves
set drc_markers 0
if {[file exists $out/reports/5_3_route_drc.rpt]} {
  set report [open $out/reports/5_3_route_drc.rpt]
  set drc_markers [regexp -all {violation type} [read $report]]
  close $report
}
set antenna_violations [check_antennas -report_file $out/reports/5_3_route_antennas.txt]

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# REPORT
set summary [open $out/reports/5_3_route_summary.txt w]
puts $summary "drc_markers $drc_markers"
puts $summary "antenna_violations $antenna_violations"
puts $summary "unrouted_nets [llength $unrouted]"
close $summary

if {[llength $unrouted]} {
  puts "detailed route: [llength $unrouted] nets without wires, first [lrange $unrouted 0 9]"
  exit 1
}
