source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# ECO DATABASE AT SS AND FF
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/6_2_eco.odb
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

# HAND-OFF FILES
# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# EXTRACTION
# The platform leaves M8 and M9 without resistance. The kit has one set of extraction rules, so
# the same SPEF is read for each corner, one read a corner, which keeps hold at FF on its own wires.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# REPORTS
# First as the flow times the design, with scan_en and test_mode free, then in the functional
# mode of sign-off, which holds both at 0. Only the second has meaning for scan_en paths, which
# the flow times at the core period.
proc final_reports {mode} {
  global report_dir
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow \
    -fields {slew cap input_pins fanout} > $report_dir/6_final_${mode}_setup_ss.rpt
  foreach corner {slow fast} {
    set tag [dict get {slow ss fast ff} $corner]
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner $corner \
      > $report_dir/6_final_${mode}_hold_$tag.rpt
  }
  set summary [open $report_dir/6_final_summary.txt a]
  foreach corner {slow fast} {
    set tag [dict get {slow ss fast ff} $corner]
    puts $summary [format "%s_wns_%s_ps %.1f" $mode $tag [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -corner $corner -max]]}]]
    puts $summary [format "%s_tns_%s_ps %.1f" $mode $tag [expr {1e12 * [sta::time_ui_sta [sta::total_negative_slack -corner $corner -max]]}]]
    puts $summary [format "%s_hold_%s_ps %.1f" $mode $tag [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -corner $corner -min]]}]]
  }
  close $summary
}

close [open $report_dir/6_final_summary.txt w]
final_reports flow
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_design_area > $report_dir/6_final_area.rpt

source constraints/signoff_func.sdc
final_reports func
