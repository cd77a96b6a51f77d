set check_name "power"
source scripts/flat_design.tcl
set limit 15.0

# SRAM POWER
# The macros' power is the specification's figure for each instance. Their typical models' power with
# each run's activity is listed beside it by level.
set sram_mw [dict create fakeram_256x128 1.8 fakeram7_2048x39 2.4]
set sram_total 0.0
set srams {}
set sram_stated [dict create]
foreach {master mw} $sram_mw {
  set cells [get_cells -hierarchical -quiet -filter "ref_name == $master" *]
  puts [format "SRAM %s: %d instances at %.1f mW" $master [llength $cells] $mw]
  set sram_total [expr {$sram_total + [llength $cells] * $mw}]
  foreach cell $cells {
    lappend srams $cell
    set level [level_of [get_full_name $cell]]
    dict set sram_stated $level [expr {([dict exists $sram_stated $level] ? [dict get $sram_stated $level] : 0.0) + $mw}]
  }
}

# STANDARD-CELL POWER OF EACH RUN
# Each activity file sets the same pins, so the second run replaces the first entirely
proc cell_power {name file} {
  global out
  source $file
  report_activity_annotation > $out/annotation_$name.rpt
  report_power -digits 5 > $out/power_$name.rpt
  set groups [dict create]
  foreach line [split [read [open $out/power_$name.rpt]] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [expr {1000.0 * $total}]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      puts "FAIL power: no $group row in $out/power_$name.rpt"
      exit 1
    }
  }
  set annotation [read [open $out/annotation_$name.rpt]]
  if {![regexp {input\s+(\d+)} $annotation -> set_pins] || ![regexp {unannotated\s+(\d+)} $annotation -> other_pins]} {
    puts "FAIL power: annotation report of $name not parsed"
    exit 1
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts [format "%-8s standard cells %8.3f mW: sequential %.3f, combinational %.3f, clock %.3f; %d pins set, %d propagated" \
    $name $cells [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] $set_pins $other_pins]

  # By level: each partition instance less its SRAMs, and the top's logic as what remains
  global partitions srams levels
  report_power -instances [concat [get_cells $partitions] $srams] -digits 5 > $out/power_${name}_instances.rpt
  set instances [dict create]
  foreach line [split [read [open $out/power_${name}_instances.rpt]] "\n"] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)$} $line -> internal switching leakage total instance]} {
      # The report escapes the brackets of generated names
      dict set instances [string map {\\ {}} $instance] [expr {1000.0 * $total}]
    }
  }
  if {[dict size $instances] != [llength $partitions] + [llength $srams]} {
    puts "FAIL power: [dict size $instances] of [expr {[llength $partitions] + [llength $srams]}] instances in $out/power_${name}_instances.rpt"
    exit 1
  }
  set by_level [dict create]
  foreach level $levels {
    dict set by_level $level [list 0.0 0.0]
  }
  foreach cell $srams {
    set cell_name [get_full_name $cell]
    lassign [dict get $by_level [level_of $cell_name]] level_cells level_srams
    dict set by_level [level_of $cell_name] [list $level_cells [expr {$level_srams + [dict get $instances $cell_name]}]]
  }
  set partition_cells 0.0
  foreach inst $partitions {
    lassign [dict get $by_level $inst] level_cells level_srams
    set level_cells [expr {[dict get $instances $inst] - $level_srams}]
    dict set by_level $inst [list $level_cells $level_srams]
    set partition_cells [expr {$partition_cells + $level_cells}]
  }
  lassign [dict get $by_level top] level_cells level_srams
  dict set by_level top [list [expr {$cells - $partition_cells}] $level_srams]
  return [list $cells [expr {[dict get $groups Sequential] + [dict get $groups Clock]}] $by_level]
}

set levels [concat $partitions top]
lassign [cell_power workload [need $::env(POWER_WORKLOAD)]] full full_registers full_levels
lassign [cell_power idle [need $::env(POWER_IDLE)]] idle idle_registers idle_levels
puts [format "SRAMs %.1f mW in both runs, not in the shares below" $sram_total]

# BY LEVEL
# SRAMs twice, at the stated figures and from their typical models with the run's activity. Both
# are estimates. Current is at the typical 0.7 V.
puts [format "%-9s %12s %12s %7s %12s %12s %12s %10s %10s" level "cells full" "cells idle" "idle %" \
  "SRAM stated" "SRAM full" "SRAM idle" "full mA" "idle mA"]
set sums [dict create]
foreach level [concat $levels design] {
  if {$level eq "design"} {
    set row [lmap key {cells_full cells_idle stated sram_full sram_idle} {dict get $sums $key}]
  } else {
    lassign [dict get $full_levels $level] cells_full sram_full
    lassign [dict get $idle_levels $level] cells_idle sram_idle
    set stated [expr {[dict exists $sram_stated $level] ? [dict get $sram_stated $level] : 0.0}]
    set row [list $cells_full $cells_idle $stated $sram_full $sram_idle]
    foreach key {cells_full cells_idle stated sram_full sram_idle} value $row {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
    }
  }
  lassign $row cells_full cells_idle stated sram_full sram_idle
  puts [format "%-9s %9.3f mW %9.3f mW %6.1f%% %9.1f mW %9.3f mW %9.3f mW %10.1f %10.1f" $level $cells_full $cells_idle \
    [expr {100.0 * $cells_idle / $cells_full}] $stated $sram_full $sram_idle \
    [expr {($cells_full + $stated) / 0.7}] [expr {($cells_idle + $stated) / 0.7}]]
}

# Combinational activity is propagated from the registers by probability, which counts every
# input transition through an XOR tree and overstates the full load. The registers and the
# clock, whose pins are set from the run, are therefore given on their own line too.
puts [format "registers and clock alone: %.3f mW idle against %.3f mW, %.1f%%" $idle_registers $full_registers \
  [expr {100.0 * $idle_registers / $full_registers}]]
set share [expr {100.0 * $idle / $full}]
set verdict [expr {$share <= $limit && 100.0 * $idle_registers / $full_registers <= $limit ? "PASS" : "FAIL"}]
puts [format "%s idle power: %.2f mW idle against %.2f mW at full load, %.1f%%, limit %.0f%%" $verdict $idle $full $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
