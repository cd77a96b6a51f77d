set stage_input $::env(FLOW_OUT)/4_1_global.odb
source flow/common/open.tcl
set block [ord::get_db_block]
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl

# SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Left to the fanout repair below it became a
# chain of buffers in series, eight deep and 1.1 ns long at SS, so it is built first as a tree by
# location: loads are grouped by tile, a buffer drives each group of up to max_fanout loads, and
# the tiles grow fourfold a level until the port buffer drives few enough.
# insert_buffer appends a number to the names it is given, so the buffer and its net get
# different stems: a cell and a net of one name stop Yosys from reading the netlist.
proc buffer_by_tile {net tile cell level} {
  set groups [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    dict lappend groups $key [list $pin $x $y]
  }
  set count 0
  dict for {key members} $groups {
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $::max_fanout} {
      set group [lrange $members $first [expr {$first + $::max_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $group {
        lassign $member pin x y
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name scan_enable_buffer_${level}_${count}_ -net_name scan_enable_${level}_${count}_
      incr count
    }
  }
  return $count
}

if {[info exists scan_enable_tree] && $scan_enable_tree} {
  set scan_enable_net [get_nets [[[$block findBTerm scan_en] getNet] getName]]
  set tile [ord::microns_to_dbu 12.0]
  set level 0
  while {[llength [get_pins -of_objects $scan_enable_net -filter "direction == input"]] > $max_fanout} {
    set buffers [buffer_by_tile $scan_enable_net $tile BUFx4_ASAP7_75t_L $level]
    puts "scan enable tree level $level: $buffers buffers on tiles of [ord::dbu_to_microns $tile] um"
    set tile [expr {$tile * 2}]
    incr level
  }
  # insert_buffer gives the buffer the net's name as well, and a netlist cannot hold an instance
  # and a wire of one name (Yosys stops on it), so the tree's nets are renamed
  set renamed 0
  foreach inst [$block getInsts] {
    if {![string match scan_enable_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq [$inst getName]} {
        $net rename [$inst getName]_net
        incr renamed
      }
    }
  }
  puts "scan enable tree: $renamed nets renamed apart from their buffers"
}

# PORT BUFFERS AND REPAIR
# SLVT is kept out of the slew and load repair and left to timing repair, which takes it only
# where a path needs it.
estimate_parasitics -placement
buffer_ports -inputs -outputs

set_dont_use *_ASAP7_75t_SL
# scan_en reaches every flop. Without a fanout limit the slew repair strings its buffers in
# series, which put 1.4 ns on the scan enable. Gain buffering is left out, because it buffers
# every net of the design and cost the QR engine 490 ps.
set_max_fanout $max_fanout [current_design]
repair_design
unset_dont_use *_ASAP7_75t_SL

# Timing repair is bounded by the share of failing endpoints and the passes on each, so that a
# netlist with long paths still reaches the reports in a known time. -max_iterations is not used
# because the resizer aborts when it reaches that limit. Beyond repair_reach the misses are the
# RTL's, and repair is skipped: on the lane at -1.8 ns it ran over 4 minutes without one pass.
estimate_parasitics -placement
set design_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$design_wns >= -$repair_reach} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes $repair_passes
} else {
  puts [format "timing repair skipped: worst slack %.1f ps is beyond %.0f ps" $design_wns $repair_reach]
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
# The port and repair buffers were made after the grid and are not on VDD and VSS until now
global_connect

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -digits 1 > $out/reports/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/4_place_hold.txt
report_design_area

set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set summary [open $out/reports/4_place_summary.txt w]
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area_um2}]]
puts $summary [format "area_um2 %.1f" [expr {$used - $macro_area}]]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary

# CHECKS
write_db $out/4_place.odb
source flow/common/checks.tcl
