# The route of the placed database (5_groute) checks a floorplan. After the tree the stage starts
# from GROUTE_FROM, repairs hold on the routed wires in both corners and checks the antennas.
if {[info exists ::env(GROUTE_FROM)]} {
  source flow/common/back_end.tcl
  set stage_input $::env(FLOW_OUT)/$::env(GROUTE_FROM).odb
  set stage 5_2_groute
  set stage_corners $repair_corners
  source flow/common/open_corners.tcl
  source flow/common/clock_report.tcl
  set ::clock_tree_built 1
  set after_tree 1
} else {
  set stage_input $::env(FLOW_OUT)/4_place.odb
  set stage 5_groute
  source flow/common/open.tcl
  set after_tree 0
}
set block [ord::get_db_block]
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl
set reports $out/reports/$stage

# GLOBAL ROUTE
# The router is let through with congestion, so that the map below is drawn either way, and the
# stage fails at the end on any overflow. Its extra iterations to remove overflow are bounded.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set iterations $groute_iterations
set repair_hold 1
if {$after_tree && [file exists flow/$level/groute_hook.tcl]} {
  source flow/$level/groute_hook.tcl
}
global_route -congestion_report_file ${reports}_congestion.rpt \
  -congestion_iterations $iterations -allow_congestion -verbose
estimate_parasitics -global_routing

# HOLD REPAIR
if {$after_tree} {
  set_dont_use $dont_use
  set hold_before {}
  foreach corner $stage_corners {
    lappend hold_before $corner [corner_worst_slack $corner min]
  }
  if {$repair_hold} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file ${reports}_congestion_repair.rpt
    estimate_parasitics -global_routing
  }
}

# ANTENNAS
# The kit has no diode cell, so a violation cannot be repaired here and fails the stage below
set antenna_violations 0
if {$after_tree} {
  set antenna_violations [check_antennas -report_file ${reports}_antennas.txt]
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -digits 1 > ${reports}_setup.txt
set summary [open ${reports}_summary.txt w]
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
if {$after_tree} {
  report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold.txt
  foreach {corner slack} $hold_before {
    puts $summary [format "hold_%s_before_repair_ps %.1f" $corner $slack]
    puts $summary [format "hold_%s_ps %.1f" $corner [corner_worst_slack $corner min]]
  }
  write_clock_summary $summary
  write_buffer_summary $summary
  puts $summary "antenna_violations $antenna_violations"
}
close $summary

# CONGESTION MAP
# Each gcell's usage is its demand over its capacity, summed over the signal layers, in percent,
# read from the router's grid in the database. The GUI's heat map is not filled without a
# display, so it cannot be dumped here. The outlines go to a second table, and
# flow/common/congestion_image.py draws both.
set tech [[ord::get_db] getTech]
set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
lassign [split $signal_layers -] bottom_layer top_signal_layer
set layers {}
for {set routing_level [[$tech findLayer $bottom_layer] getRoutingLevel]} \
    {$routing_level <= [[$tech findLayer $top_signal_layer] getRoutingLevel]} {incr routing_level} {
  lappend layers [$tech findRoutingLayer $routing_level]
}
set overflow 0
set table [open ${reports}_congestion.csv w]
puts $table "x0,y0,x1,y1,usage_pct"
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set capacity_sum 0.0
    set usage_sum 0.0
    foreach layer $layers {
      set capacity [$gcells getCapacity $layer $i $j]
      set usage [$gcells getUsage $layer $i $j]
      if {$usage > $capacity} {
        incr overflow [expr {int($usage - $capacity)}]
      }
      set capacity_sum [expr {$capacity_sum + $capacity}]
      set usage_sum [expr {$usage_sum + $usage}]
    }
    set percent [expr {$capacity_sum > 0 ? 100.0 * $usage_sum / $capacity_sum : 0.0}]
    puts $table [format "%.3f,%.3f,%.3f,%.3f,%.1f" \
      [ord::dbu_to_microns [lindex $grid_x $i]] [ord::dbu_to_microns [lindex $grid_y $j]] \
      [ord::dbu_to_microns [lindex $grid_x $i+1]] [ord::dbu_to_microns [lindex $grid_y $j+1]] $percent]
  }
}
close $table
set summary [open ${reports}_summary.txt a]
puts $summary "overflow $overflow"
close $summary

set outlines [open ${reports}_outlines.csv w]
puts $outlines "die,[ord::dbu_to_microns [$die xMin]],[ord::dbu_to_microns [$die yMin]],[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $outlines "macro,[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]],[ord::dbu_to_microns [$box xMax]],[ord::dbu_to_microns [$box yMax]]"
}
close $outlines
write_db $out/$stage.odb

if {$overflow} {
  puts "global route: overflow $overflow"
  exit 1
}
if {$antenna_violations} {
  puts "global route: $antenna_violations antenna violations"
  exit 1
}
