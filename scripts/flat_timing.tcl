set check_name "flat timing"
source scripts/flat_design.tcl

# SLACK BY LEVEL
# Each endpoint's worst path, sorted into the instance that holds its endpoint
set failed 0
# Shift setup and hold at both corners
set checks [expr {$corner eq "SS" || $mode eq "shift" ? {max min} : {min}}]
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $out/${kind}_${mode}_$corner.rpt
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst [dict create]
  set total [dict create]
  set count [dict create]
  foreach level [concat top $partitions] {
    dict set worst $level ""
    dict set total $level 0.0
    dict set count $level 0
  }
  set crossing [dict create]
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set level [level_of [get_full_name [$path pin]]]
    set start [level_of [get_full_name [[[$path path] start_path] pin]]]
    if {$start ne $level} {
      set key "$start -> $level"
      if {![dict exists $crossing $key] || $slack < [dict get $crossing $key]} {
        dict set crossing $key $slack
      }
    }
    if {[dict get $worst $level] eq "" || $slack < [dict get $worst $level]} {
      dict set worst $level $slack
    }
    if {$slack < 0} {
      dict set total $level [expr {[dict get $total $level] + $slack}]
      dict incr count $level
    }
  }
  if {![llength $paths]} {
    puts "FAIL flat timing: no $kind path found"
    exit 1
  }
  set wns [expr {min(0.0, [[lindex $paths 0] slack] * 1e12)}]
  set tns [tcl::mathop::+ {*}[dict values $total]]
  foreach level [concat top $partitions] {
    set value [dict get $worst $level]
    puts [format "%-5s %-8s worst %9s ps  TNS %12.1f ps  %6d failing endpoints" $kind $level \
      [expr {$value eq "" ? "none" : [format %.1f $value]}] [dict get $total $level] [dict get $count $level]]
  }
  # Paths between levels carry the partition budgets
  foreach key [lsort [dict keys $crossing]] {
    puts [format "%-5s %-18s worst %9.1f ps" $kind $key [dict get $crossing $key]]
  }
  puts "worst $kind paths:"
  foreach path [lrange $paths 0 4] {
    set start [get_full_name [[[$path path] start_path] pin]]
    puts [format "  %8.1f ps  %s -> %s" [expr {[$path slack] * 1e12}] $start [get_full_name [$path pin]]]
  }
  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s flat %s at %s in %s: WNS %.1f ps, TNS %.1f ps over %d endpoints, target WNS >= 0" \
    $verdict $kind $corner $mode $wns $tns [llength $paths]]
}
exit [expr {$failed ? 1 : 0}]
