source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# FINAL DATABASE AND ITS PARASITICS
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/6_final.odb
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
set_routing_layers -signal M2-M7 -clock M6-M7
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}
set block [ord::get_db_block]

# Cells in place are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc pin_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]
    }
    dict set places [$net getName] $pins
  }
  return $places
}
set before [pin_places]

# EDITS
# Hold and setup repair on the extracted parasitics
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5 -allow_setup_violations
repair_timing -setup -repair_tns 100
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are taken out and routed again
set after [pin_places]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $report_dir/7_eco_drc.rpt \
  -droute_end_iter $droute_iterations
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out_dir/7_eco.odb

set summary [open $report_dir/7_eco_summary.txt w]
puts $summary "nets_touched $touched"
close $summary
