source flow/common/back_end.tcl
set stage_input $::env(FLOW_OUT)/6_1_fill.odb
set stage_corners $repair_corners
source flow/common/open_corners.tcl
source flow/common/fill_cells.tcl
source flow/common/clock_report.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl
set spef $out/6_2_eco_before.spef

# The stage runs in two sessions. The first extracts the filled database and writes nothing but
# the SPEF, because extraction drops the router's patches from the database. The second reads
# that SPEF, and repairs hold, slew and load on the routed database where they fail.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
foreach corner $stage_corners {
  read_spef -corner $corner $spef
}

proc violations {} {
  global stage_corners
  set found {}
  foreach corner $stage_corners {
    set slack [corner_worst_slack $corner min]
    if {$slack < 0} {
      lappend found [format "hold_%s_ps %.1f" $corner $slack]
    }
  }
  foreach {name count} [list max_slew [sta::max_slew_violation_count] \
      max_capacitance [sta::max_capacitance_violation_count]] {
    if {$count} {
      lappend found "${name}_violations $count"
    }
  }
  return $found
}

set summary [open $out/reports/6_2_eco_summary.txt w]
set before [violations]
puts $summary [format "wns_ps %.1f" [corner_worst_slack ss max]]
foreach corner $stage_corners {
  puts $summary [format "hold_%s_ps %.1f" $corner [corner_worst_slack $corner min]]
}
if {![llength $before]} {
  puts $summary "eco: no hold, slew or load violation, database unchanged"
  close $summary
  write_db $out/6_2_eco.odb
  exit
}
puts $summary "eco: before [join $before {, }]"

# ECO ROUND
# Unchanged cells are locked around legalization, so that only new and resized cells move, and
# every net whose pins changed or moved is routed again.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location status
    if {[$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "eco: nets rerouted [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $out/reports/6_2_eco_drc.rpt \
  -droute_end_iter $droute_iterations -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/6_2_eco.odb

# The figures after the round rest on estimates for the rerouted nets, and 6_final extracts again
estimate_parasitics -global_routing
puts $summary "eco: after [join [violations] {, }]"
close $summary
