source flow/common/back_end.tcl
set stage_input $::env(FLOW_OUT)/6_6_slew.odb
set stage_corners $repair_corners
source flow/common/open_corners.tcl
source flow/common/clock_report.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl

# FINAL DATABASE
# Written ahead of the extraction, which drops the router's patches from the database
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner. It is read once for
# each corner, because a single read left the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $stage_corners {
  read_spef -corner $corner $out/6_final.spef
}

# REPORTS
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $out/reports/6_final_setup.txt
foreach corner $stage_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 \
    > $out/reports/6_final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $out/reports/6_final_electrical.txt
report_clock_skew -digits 1 > $out/reports/6_final_skew.txt
report_clock_latency -digits 1 > $out/reports/6_final_latency.txt
report_design_area

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [open $out/reports/6_final_summary.txt w]
puts $summary [format "wns_ps %.1f" [corner_worst_slack ss max]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]]
foreach corner $stage_corners {
  puts $summary [format "hold_%s_ps %.1f" $corner [corner_worst_slack $corner min]]
}
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "max_fanout_violations [sta::max_fanout_violation_count]"
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
write_clock_summary $summary
write_buffer_summary $summary
close $summary
