source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set fill_spef $out_dir/6_1_fill.spef

# PARASITICS OF THE FILLED DATABASE
# The stage runs in two sessions. The first extracts the filled database as the final stage
# does. Extraction drops the router's patches from the database in memory, so the repair runs
# in a second session that reads the SPEF.
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/6_1_fill.odb
if {$::env(ECO_STEP) eq "extract"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $fill_spef
  exit
}

# TIMING AT SS AND FF
# Repairs are judged in the functional mode of sign-off. The flow alone leaves test_mode free,
# which adds a gating check on the tap gates that sign-off never times.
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
source constraints/signoff_func.sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {![file exists $fill_spef]} {
  error "no parasitics of the filled database: $fill_spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $fill_spef
}
set block [ord::get_db_block]

# ECO SETTINGS
# The setup margin covers the change of the routes: every signal net is routed again after the
# repair. In run pregel_demod_final_9 the repair reached +5.4 ps at SS with a 5 ps margin on the
# filled database's parasitics, and sign-off read +1.0 ps on the new routes.
set eco_setup_margin 15.0    ;# ps
set eco_hold_margin 5.0      ;# ps
set eco_groute_iterations 10
set eco_route_retries 3
set eco_route_clean 1          ;# every signal net routed again from its guides

proc slack_figures {} {
  set figures {}
  dict set figures wns_ss [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -corner slow -max]]}]
  dict set figures tns_ss [expr {1e12 * [sta::time_ui_sta [sta::total_negative_slack -corner slow -max]]}]
  dict set figures hold_ss [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -corner slow -min]]}]
  dict set figures hold_ff [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -corner fast -min]]}]
  return $figures
}

proc write_figures {file tag figures} {
  dict for {name value} $figures {
    puts $file [format "%s_%s_ps %.1f" $tag $name $value]
  }
  flush $file
}

proc write_paths {tag} {
  global report_dir
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $report_dir/6_2_eco_${tag}_setup_ss.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    > $report_dir/6_2_eco_${tag}_hold_ff.rpt
  report_checks -path_delay min -corner slow -group_path_count 10 \
    > $report_dir/6_2_eco_${tag}_hold_ss.rpt
}

set summary [open $report_dir/6_2_eco_summary.txt w]
set before [slack_figures]
write_figures $summary before $before
write_paths before
set setup_failing [expr {[dict get $before wns_ss] < 0}]
set hold_failing [expr {[dict get $before hold_ss] < 0 || [dict get $before hold_ff] < 0}]
if {!$setup_failing && !$hold_failing} {
  puts $summary "eco: setup met at SS and hold at SS and FF, database unchanged"
  close $summary
  file copy -force $out_dir/6_1_fill.odb $out_dir/6_2_eco.odb
  exit
}

# REPAIRS
# Only sizing and threshold swaps for setup. On a routed database the resizer's rebuffering
# stopped with RSZ-0074 and its buffer removal crashed (runs qr_engine_nomem_eco_2, qr_engine_eco_2).
remove_fillers
proc connections {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pairs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pairs
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus] [connections $inst]]
}

set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
if {$setup_failing} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_buffer_removal -skip_buffering
}
set figures [slack_figures]
if {[dict get $figures hold_ss] < 0 || [dict get $figures hold_ff] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# NETS TO ROUTE AGAIN
# Every net on a cell that was added, resized, moved or rewired, and every net that such a cell
# was on before the repairs
set touched {}
set old_nets {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location status pairs
    if {[$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] &&
        $pairs eq [connections $inst]} continue
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    foreach {pin net_name} $pairs {
      lappend old_nets $net_name
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name record} $placed {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net_name} [lindex $record 3] {
      lappend old_nets $net_name
    }
  }
}
foreach net_name $old_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $net_name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "nets_rerouted [dict size $touched]"
flush $summary

# INCREMENTAL ROUTE
# The global route's extra iterations are bounded, because an unbounded incremental route ran
# for more than an hour on the lane (run detector_lane_eco_1). Overflow left over is handed to
# the detailed router, which works on the touched nets alone.
global_route -end_incremental -congestion_iterations $eco_groute_iterations -allow_congestion \
  -congestion_report_file $report_dir/6_2_eco_congestion.rpt

# CLEAN DETAILED ROUTE
# The router stopped with DRT-1231 in its second pass on pins of untouched cells, whose nets it
# had just ripped up (runs pregel_demod_eco_1, detector_lane_eco_2). Pin access is computed with
# the wires in place, and a pin hemmed in by them gets no access point. Every signal net
# therefore loses its wires and is routed from its guides, as in the full route, which never
# stopped so. The cost is the same, since each pass covers the whole die anyway.
if {$eco_route_clean} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A pin without an access point (DRT-1231) can stop the router on a net that the repairs did not
# touch. That net loses its wires too and the route runs again. Note that every pass of the
# router covers the whole die, so each attempt costs about as much as the full route.
set route_log $report_dir/6_2_eco_route.log
set attempt 0
while 1 {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $report_dir/6_2_eco_drc.rpt \
    -droute_end_iter $droute_iterations -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  incr attempt
  if {$attempt > $eco_route_retries || ![llength $pins]} {
    close $summary
    error $message
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $summary
      error "DRT-1231 on $pin, which is not found in the database"
    }
    set net [$iterm getNet]
    puts $summary "drt_1231 $pin [$net getName]"
    flush $summary
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# REFILL
set fillers {}
foreach tag {R L SL} {
  lappend fillers {*}[string map [list _ASAP7_75t_R _ASAP7_75t_$tag] $fill_cells]
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTE CHECKS
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set antenna_violations [check_antennas -report_file $report_dir/6_2_eco_antennas.txt]
set drc_markers 0
if {[file exists $report_dir/6_2_eco_drc.rpt]} {
  set report [open $report_dir/6_2_eco_drc.rpt]
  set drc_markers [regexp -all {violation type} [read $report]]
  close $report
}
puts $summary "drc_markers $drc_markers"
puts $summary "antenna_violations $antenna_violations"
puts $summary "unrouted_nets [llength $unrouted]"
if {[llength $unrouted] || $antenna_violations} {
  close $summary
  error "eco route: [llength $unrouted] nets without wires (first [lrange $unrouted 0 9]),\
    $antenna_violations antenna violations"
}
write_db $out_dir/6_2_eco.odb

# FIGURES AFTER THE ROUND
# Extracted again after the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_2_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_2_eco.spef
}
write_figures $summary after [slack_figures]
write_paths after
close $summary
