set check_name "power"
source scripts/flat_design.tcl
set limit 15.0

# SRAM POWER
# The macros' power is the specification's figure for each instance, not Liberty's
set sram_mw [dict create fakeram_256x128 1.8 fakeram7_2048x39 2.4]
set sram_total 0.0
foreach {master mw} $sram_mw {
  set count [llength [get_cells -hierarchical -quiet -filter "ref_name == $master" *]]
  puts [format "SRAM %s: %d instances at %.1f mW" $master $count $mw]
  set sram_total [expr {$sram_total + $count * $mw}]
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
  return [list $cells [expr {[dict get $groups Sequential] + [dict get $groups Clock]}]]
}

lassign [cell_power workload [need $::env(POWER_WORKLOAD)]] full full_registers
lassign [cell_power idle [need $::env(POWER_IDLE)]] idle idle_registers
puts [format "SRAMs %.1f mW in both runs, not in the shares below" $sram_total]

# Combinational activity is propagated from the registers by probability, which counts every
# input transition through an XOR tree and overstates the full load. The registers and the
# clock, whose pins are set from the run, are therefore given on their own line too.
puts [format "registers and clock alone: %.3f mW idle against %.3f mW, %.1f%%" $idle_registers $full_registers \
  [expr {100.0 * $idle_registers / $full_registers}]]
set share [expr {100.0 * $idle / $full}]
set verdict [expr {$share <= $limit && 100.0 * $idle_registers / $full_registers <= $limit ? "PASS" : "FAIL"}]
puts [format "%s idle power: %.2f mW idle against %.2f mW at full load, %.1f%%, limit %.0f%%" $verdict $idle $full $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
