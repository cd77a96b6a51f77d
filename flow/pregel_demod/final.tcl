source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# DESIGN AT SS
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/5_2_route.odb
foreach file [concat [corner_libs SS] $sram_lib $::env(PARTITION_LIBS)] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(FLOW_SDC_FILE)
source $platform_dir/setRC.tcl

# HAND-OFF FILES
# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# EXTRACTION
# The platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_design_area > $report_dir/6_final_area.rpt
set summary [open $report_dir/6_final_summary.txt w]
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
