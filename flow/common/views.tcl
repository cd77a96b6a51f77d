# Hand-off views of a partition, one session for the abstract and one for each corner's timing
# model. VIEW_SOURCE=place writes interim views from the placed database, with ideal clocks and
# placement parasitics, for the top to start from while the partition is not routed.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set view_corner $::env(VIEW_CORNER)
set views $::env(VIEW_OUT)
file mkdir $views
source flow/common/back_end.tcl
if {$source eq "place"} {
  set stage_input $::env(FLOW_OUT)/4_place.odb
} else {
  set stage_input $::env(FLOW_OUT)/6_final.odb
}
set stage_corners [expr {$view_corner eq "abstract" ? "ss" : $view_corner}]
source flow/common/open_corners.tcl
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the partition uses is blocked whole, so the top routes over it on M6 and M7 only
if {$view_corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# CONSTRAINTS
# The models are written from the level's SDC without its driving cell (view_sdc.tcl)
set sdc_file $::env(VIEW_SDC)

if {$source eq "place"} {
  source flow/common/read_sdc.tcl
  estimate_parasitics -placement
} else {
  source flow/common/clock_report.tcl
  set ::clock_tree_built 1
  source flow/common/read_sdc.tcl
  read_spef -corner $view_corner $::env(FLOW_OUT)/6_final.spef

  # The insertion at this corner, to match the top's taps against
  set insertion [clock_insertion]
  set report [open $out/reports/7_views_${view_corner}_clock.txt w]
  foreach figure {mean min max} {
    puts $report [format "insertion_%s_%s_ps %.1f" $view_corner $figure [dict get $insertion slow_$figure]]
  }
  close $report
}

# TIMING MODEL
write_timing_model -library_name ${level}_$view_corner -cell_name $level $views/${level}_$view_corner.lib
