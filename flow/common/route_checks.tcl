# The route stage fails on a net without wires or an antenna violation. The router's own markers
# are counted from its report and left to sign-off.
set drc_markers 0
set drc_report $out/reports/5_3_route_drc.rpt
if {[file exists $drc_report]} {
  set report [open $drc_report]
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

set summary [open $out/reports/5_3_route_summary.txt w]
puts $summary "drc_markers $drc_markers"
puts $summary "antenna_violations $antenna_violations"
puts $summary "unrouted_nets [llength $unrouted]"
close $summary

set failures 0
if {[llength $unrouted]} {
  puts "FAIL route: [llength $unrouted] nets without wires, first [lrange $unrouted 0 9]"
  incr failures
} else {
  puts "PASS route: every net has wires"
}
if {$antenna_violations} {
  puts "FAIL route: $antenna_violations antenna violations"
  incr failures
} else {
  puts "PASS route: no antenna violation"
}
if {$failures} {
  exit 1
}
