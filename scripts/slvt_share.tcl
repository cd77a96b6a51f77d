set check_name "SLVT share"
source scripts/levels.tcl
set limit 25.0

set all_cells 0
set all_slvt 0
set failed 0
foreach level $levels {
  set cells 0
  set slvt 0
  foreach inst [[dict get $blocks $level] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  set verdict [expr {$cells && $share <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s SLVT share %s: %.1f%% (%d of %d cells), limit %.0f%%" $verdict $level $share $slvt $cells $limit]
  set count [dict get $copies $level]
  incr all_cells [expr {$count * $cells}]
  incr all_slvt [expr {$count * $slvt}]
}
set share [expr {100.0 * $all_slvt / $all_cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failed
}
puts [format "%s SLVT share of the design: %.1f%% (%d of %d cells, lanes counted %d times), limit %.0f%%" \
  $verdict $share $all_slvt $all_cells [dict get $copies detector_lane] $limit]
exit [expr {$failed ? 1 : 0}]
