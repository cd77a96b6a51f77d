set check_name "hold buffers"
source scripts/levels.tcl
set limit 10.0

# repair_timing -hold names every buffer that it inserts holdN, whatever its master, so the
# buffers are found by that name. A hold buffer is on an SRAM input where its output reaches an
# SRAM pin directly or through further buffers.
proc reaches_sram {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
      return 1
    }
    if {$depth < 4 && [regexp {^(BUF|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_sram [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set totals [dict create cell 0.0 hold 0.0 sram 0.0]
set all_holds 0
set failed 0
foreach level $levels {
  set block [dict get $blocks $level]
  set cell_area 0.0
  set hold_area 0.0
  set sram_area 0.0
  set holds 0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set area [area_um2 $block $master]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr holds
    set hold_area [expr {$hold_area + $area}]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "" && $output ne "NULL" && [reaches_sram $output 0]} {
      incr srams
      set sram_area [expr {$sram_area + $area}]
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s hold buffers %s: %.2f%% of %.1f um2 cell area (%d buffers, %.1f um2), limit %.0f%%" \
    $verdict $level $share $cell_area $holds $hold_area $limit]
  puts [format "     on SRAM inputs: %d buffers, %.1f um2, %.2f%% of cell area" $srams $sram_area [expr {100.0 * $sram_area / $cell_area}]]
  incr all_holds $holds
  set count [dict get $copies $level]
  dict set totals cell [expr {[dict get $totals cell] + $count * $cell_area}]
  dict set totals hold [expr {[dict get $totals hold] + $count * $hold_area}]
  dict set totals sram [expr {[dict get $totals sram] + $count * $sram_area}]
}
# With no holdN instance anywhere there is nothing to judge: no hold repair has run, or its
# buffers carry other names.
set share [expr {100.0 * [dict get $totals hold] / [dict get $totals cell]}]
set verdict [expr {$share < $limit && $all_holds ? "PASS" : "FAIL"}]
if {!$all_holds} {
  puts "     no holdN instance in any level: no hold repair yet"
}
if {$verdict eq "FAIL"} {
  incr failed
}
puts [format "%s hold buffers of the design: %.2f%% of %.1f um2, %.2f%% on SRAM inputs, limit %.0f%%" \
  $verdict $share [dict get $totals cell] [expr {100.0 * [dict get $totals sram] / [dict get $totals cell]}] $limit]
exit [expr {$failed ? 1 : 0}]
