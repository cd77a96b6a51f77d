source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# DESIGN AND TIMING VIEWS
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/4_cts.odb
define_corners slow fast
foreach file [concat [corner_libs SS] $sram_lib $::env(PARTITION_LIBS)] {
  read_liberty -corner slow $file
}
foreach file [concat [corner_libs FF] $sram_lib $::env(PARTITION_FAST_LIBS)] {
  read_liberty -corner fast $file
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(FLOW_SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# GLOBAL ROUTE
# Clock nets without register sinks (the H-tree and the top tree's upper levels) are held to M6
# and M7, and the router takes them before the signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/5_groute_congestion.rpt \
  -congestion_iterations 30 -verbose

# H-TREE LAYERS
source [file dirname [info script]]/htree_guides.tcl

# REPAIR ON GLOBAL ROUTES
# Slew and load are repaired again on the routes, because the placement estimate misses the
# long scan_en wires (85 SE pins above the limit once extracted, run pregel_demod_route_7)
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
global_connect
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_groute_congestion_final.rpt

write_db $out_dir/5_1_groute.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $report_dir/5_groute_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/5_groute_hold.rpt
set summary [open $report_dir/5_groute_summary.txt w]
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
