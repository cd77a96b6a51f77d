source flow/common/back_end.tcl
set stage_input $::env(FLOW_OUT)/4_place.odb
set stage_corners $repair_corners
source flow/common/open_corners.tcl
source flow/common/clock_report.tcl
set block [ord::get_db_block]
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl

# SETTINGS
set clock_extraction_offset 0.0      ;# ps
set sram_pin_buffer ""
if {[file exists flow/$level/cts_settings.tcl]} {
  source flow/$level/cts_settings.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
# The platform estimates clock wires at 51 ohm/um, almost three times what M5 has, and the tree
# builder sizes its buffers from that estimate.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock net before the tree and hung on the nearest leaf
# of the register tree after it. The tree builder otherwise gives the macros a tree of their own,
# which clocked a top's SRAM 150 ps before its flops.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# TREE
# Dummy loads are left out: the tree builder picks an SLVT inverter for them and then finds no
# master for it (CTS-0118).
# With clock gates in the netlist the builder is asked to keep the same number of levels on the
# gated branches as on the free ones, which it otherwise balances only coarsely.
set tree_args {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tree_args -balance_levels
    break
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$tree_args

# A tree net below a clock gate would stop an SRAM with that gate's enable, so only buffers whose
# input traces back to the clock pin through buffers alone feed an SRAM driver
proc ungated_leaf {inst clock_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input_net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input_net [$pin getNet]
      }
    }
    if {$input_net eq "NULL"} {
      return 0
    }
    if {$input_net eq $clock_net} {
      return 1
    }
    set driver NULL
    foreach pin [$input_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# TREE NETS
# The clock gates and the SRAM clock pins are fed from nets of the ungated tree, chosen by their
# arrival at SS without derates.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The clock gate above a flop, or "" where buffers alone lead to the clock pin
proc clock_gate_of {inst clock_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input_net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input_net [$pin getNet]
      }
    }
    if {$input_net eq "NULL" || $input_net eq $clock_net} {
      return ""
    }
    set driver [output_pin_of_net $input_net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# Arrivals of the flops' clock pins by the gate above them
proc register_groups {} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set gate [clock_gate_of $inst $clock_net]
    dict lappend groups $gate [pin_arrival [sta_pin [$inst findITerm CLK]]]
  }
  return $groups
}

proc tree_taps {} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated_leaf $inst $clock_net]} continue
    set tap [output_pin $inst]
    set leaf 0
    foreach load [[$tap getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    lappend taps [list [$tap getNet] [pin_arrival [sta_pin $tap]] [$inst getLocation] $leaf]
  }
  return $taps
}

# Taps within reach of a point, so that the tree's nets are not drawn across the level
proc near_taps {taps x y reach} {
  set reach [ord::microns_to_dbu $reach]
  set near {}
  foreach tap $taps {
    lassign [lindex $tap 2] tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach} {
      lappend near $tap
    }
  }
  return $near
}

set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# GATED BRANCHES
# The builder balances gated branches coarsely: the mean arrival of a gate's registers ranged
# from 257 to 353 ps in run detector_lane_cts_3, against 343 ps for the ungated registers, which
# took 9,521 hold buffers. Delay buffers go in front of each early gate's clock pin, first one to
# measure its step, then as many as the rest of the gap calls for. Moving the gates to later tree
# nets instead overloaded those nets and overshot by up to 90 ps.
proc gate_means {groups} {
  set means [dict create]
  dict for {gate arrivals} $groups {
    dict set means $gate [mean $arrivals]
  }
  return $means
}

proc delay_gate {gate count} {
  global block clock_delay_buffer gate_delay_buffers
  set location [list [ord::dbu_to_microns [lindex [$gate getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$gate getLocation] 1]]]
  for {set index 0} {$index < $count} {incr index} {
    set clock_pin [$gate findITerm CLK]
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [sta_pin $clock_pin]] \
      -location $location -buffer_name gate_delay_$gate_delay_buffers \
      -net_name gate_delay_net_$gate_delay_buffers
    [$clock_pin getNet] setSigType CLOCK
    incr gate_delay_buffers
  }
}

set gate_delay_buffers 0
set groups [register_groups]
if {[dict size $groups] > 1} {
  set means [gate_means $groups]
  set gate_target [expr {[dict exists $means ""] ? [dict get $means ""] : [tcl::mathfunc::max {*}[dict values $means]]}]
  set early {}
  dict for {gate value} $means {
    if {$gate ne "" && $gate_target - $value > $gate_tolerance} {
      lappend early $gate
      delay_gate $gate 1
    }
  }
  estimate_parasitics -placement
  set after [gate_means [register_groups]]
  foreach gate $early {
    set step [expr {[dict get $after $gate] - [dict get $means $gate]}]
    set gap [expr {$gate_target - [dict get $after $gate]}]
    if {$step > 0 && $gap > $gate_tolerance} {
      delay_gate $gate [expr {min(round($gap / $step), 8)}]
    }
  }
  estimate_parasitics -placement
  set groups [register_groups]
  set values [dict values [gate_means $groups]]
  puts [format "gated branches: %d gates delayed by %d buffers, group means %.1f to %.1f ps, target %.1f ps" \
    [llength $early] $gate_delay_buffers [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $gate_target]
}

# SRAM CLOCK DRIVERS
# Each SRAM clock pin gets a buffer of its own, fed from the tree net whose arrival brings the pin
# to the registers' mean less a lead. The top row's pins lie up to 84 um from the nearest leaf,
# and three of them on one leaf clocked those SRAMs 428 ps after the pin, against 238 to 270 ps
# for the flops, which took thousands of hold buffers at the SRAM inputs. The lead gives those
# inputs part of their 50 ps hold and the read paths the same time.
set sram_clock_target [expr {[mean [concat {*}[dict values $groups]]] - $sram_clock_lead}]

# Every input pin on an ungated tree net is a place where an SRAM driver can join that net. The
# nets' drivers lie east with the ungated registers, but the gates they feed stand beside the
# columns.
set tree_points {}
foreach tap [tree_taps] {
  foreach iterm [[lindex $tap 0] getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend tree_points [list [lindex $tap 0] [pin_arrival [sta_pin $iterm]] [[$iterm getInst] getLocation]]
  }
}

# A driver stands at the pin where it joins the tree net, so that the net is not drawn out, and
# drives the wire to the SRAM. The points within reach are ranked by a guess of the driver and
# wire delay, and the best few are tried on the estimated wires. Taken from the nearest leaf alone, the SRAM pins
# came 268 to 359 ps against a target of 307 ps (run detector_lane_cts_4).
proc sram_candidates {iterm} {
  set pin_box [$iterm getBBox]
  set ranked {}
  foreach tap [near_taps $::tree_points [$pin_box xMin] [$pin_box yMin] $::sram_tap_reach] {
    lassign [lindex $tap 2] x y
    set distance [ord::dbu_to_microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
    set guess [expr {[lindex $tap 1] + $::sram_clock_stage + $::sram_wire_delay * $distance}]
    lappend ranked [list [expr {abs($guess - $::sram_clock_target)}] $tap]
  }
  set candidates {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::sram_tap_trials - 1}]] {
    lappend candidates [lindex $entry 1]
  }
  if {![llength $candidates]} {
    error "no ungated tree net within reach of [[$iterm getInst] getName]"
  }
  return $candidates
}

proc move_driver {driver tap} {
  set input [$driver findITerm A]
  $input disconnect
  $input connect [lindex $tap 0]
  $driver setLocation {*}[lindex $tap 2]
}

set sram_drivers {}
foreach iterm $sram_clock_pins {
  $iterm connect [lindex [lindex [sram_candidates $iterm] 0] 0]
}
estimate_parasitics -placement
set index 0
foreach iterm $sram_clock_pins {
  lassign [lindex [lindex [sram_candidates $iterm] 0] 2] x y
  insert_buffer -buffer_cell $clock_sram_buffer -load_pins [list [sta_pin $iterm]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_$index -net_name sram_clock_net_$index
  set driver [[output_pin_of_net [$iterm getNet]] getInst]
  [$iterm getNet] setSigType CLOCK
  lappend sram_drivers [list $iterm $driver]
  incr index
}

# A level may end each driver's wire at a second buffer beside the SRAM's clock pin. The tree
# estimates clock wires on M5, and a long wire that the router takes lower, loaded with the pin's
# 25 fF, came out up to 80 ps later than that estimate (run detector_lane_eco_5).
if {$sram_pin_buffer ne ""} {
  set index 0
  foreach iterm $sram_clock_pins {
    set pin_box [$iterm getBBox]
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins [list [sta_pin $iterm]] \
      -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]] \
      -buffer_name sram_pin_clock_$index -net_name sram_pin_clock_net_$index
    [$iterm getNet] setSigType CLOCK
    incr index
  }
  detailed_placement
}

# A late SRAM clock costs hold buffers at every SRAM input, an early one only write setup, which
# has time to spare, so lateness counts three times. The drivers share tree nets, so the choice
# is made twice.
for {set round 0} {$round < 2} {incr round} {
  foreach pair $sram_drivers {
    lassign $pair iterm driver
    set best {}
    set best_cost inf
    foreach tap [sram_candidates $iterm] {
      move_driver $driver $tap
      estimate_parasitics -placement
      set error [expr {[pin_arrival [sta_pin $iterm]] - $sram_clock_target}]
      set cost [expr {$error > 0 ? 3 * $error : -$error}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    move_driver $driver $best
  }
}
estimate_parasitics -placement
foreach pair $sram_drivers {
  lassign $pair iterm driver
  puts [format "%s on %s: %.1f ps, target %.1f ps" [get_full_name [sta_pin $iterm]] \
    [[[$driver findITerm A] getNet] getName] [pin_arrival [sta_pin $iterm]] $sram_clock_target]
}

# PORT REGISTERS
# Registers that an input port reaches through buffers alone hang on the leaf net within reach
# whose registers arrive nearest the mean of every register. Hold across the partition boundary
# is then met by the minimum input delay that the top guarantees, and no hold buffer is needed in
# front of them. In run detector_lane_eco_6 they sat on leaves up to 35 ps late at FF and carried
# up to seven hold buffers each, which failed setup at the ports.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $::port_register_skip} continue
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend next [[output_pin $inst] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

proc leaf_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend arrivals [pin_arrival [sta_pin $iterm]]
    }
  }
  return [expr {[llength $arrivals] ? [mean $arrivals] : ""}]
}

if {$port_register_leaves} {
  estimate_parasitics -placement
  set register_mean [mean [concat {*}[dict values [register_groups]]]]
  set leaves {}
  foreach tap [tree_taps] {
    if {![lindex $tap 3]} continue
    set arrival [leaf_arrival [lindex $tap 0]]
    if {$arrival ne ""} {
      lappend leaves [list [lindex $tap 0] $arrival [lindex $tap 2]]
    }
  }
  set registers [port_registers]
  set before {}
  foreach inst $registers {
    lappend before [pin_arrival [sta_pin [$inst findITerm CLK]]]
  }
  set added [dict create]
  set moved 0
  foreach inst $registers {
    if {abs([pin_arrival [sta_pin [$inst findITerm CLK]]] - $register_mean) <= $port_leaf_tolerance} continue
    lassign [$inst getLocation] x y
    set best {}
    set best_error inf
    foreach leaf [near_taps $leaves $x $y $port_leaf_reach] {
      set net [lindex $leaf 0]
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $port_leaf_loads} continue
      set error [expr {abs([lindex $leaf 1] - $register_mean)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$best eq "" || $best eq [$clock_pin getNet]} continue
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr added [$best getName]
    incr moved
  }
  estimate_parasitics -placement
  set after {}
  foreach inst $registers {
    lappend after [pin_arrival [sta_pin [$inst findITerm CLK]]]
  }
  puts [format "port registers: %d, %d moved, arrival %.1f to %.1f ps before, %.1f to %.1f ps after, register mean %.1f ps" \
    [llength $registers] $moved [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $register_mean]
}

# INSERTION TARGET
# The tree is brought up to the common target by a chain of buffers between the clock pin and the
# tree's root. The chain is shared by every sink, so the derates on it cancel in every check
# inside the level.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [clock_insertion]
puts [format "tree built: mean %.1f ps, sinks %.1f to %.1f ps at SS" \
  [dict get $insertion slow_mean] [dict get $insertion slow_min] [dict get $insertion slow_max]]
set pin_box [$clock_port getBBox]
set root_x [ord::dbu_to_microns [$pin_box xMin]]
set root_y [expr {[ord::dbu_to_microns [$pin_box yMin]] + 3.0}]
set delay_buffers 0
set step 15.0

# The chain is sized on placement-estimated wires. A level whose extracted tree reads faster than
# that estimate gives the difference in flow/LEVEL/cts_settings.tcl, and the chain aims that much
# above the target.
set chain_target [expr {$clock_insertion_target + $clock_extraction_offset}]
while {$chain_target - [dict get $insertion slow_mean] > $step / 2} {
  set before [dict get $insertion slow_mean]
  insert_buffer -buffer_cell $clock_delay_buffer -net [[$clock_port getNet] getName] \
    -location [list $root_x $root_y] -buffer_name clock_delay_$delay_buffers \
    -net_name clock_delay_net_$delay_buffers
  # insert_buffer appends a number to the names it is given, so the new buffer is found as the
  # only load of the clock port's net
  set loads [[$clock_port getNet] getITerms]
  if {[llength $loads] != 1} {
    error "the clock port drives [llength $loads] pins after insert_buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isOutputSignal]} {
      [$buffer_pin getNet] setSigType CLOCK
    }
  }
  incr delay_buffers
  estimate_parasitics -placement
  set insertion [clock_insertion]
  set step [expr {[dict get $insertion slow_mean] - $before}]
  puts [format "delay buffer %d: mean %.1f ps, step %.1f ps" $delay_buffers [dict get $insertion slow_mean] $step]
  if {$delay_buffers >= 40 || $step <= 0} {
    error "the clock tree does not reach the insertion target"
  }
}
puts [format "delay buffers at the root: %d, chain target %.1f ps" $delay_buffers $chain_target]

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival, so the SDC is read again
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# REPAIR
# Setup is repaired at SS within the bounds of placement. Hold is repaired in both corners with
# a margin, because the same paths read a few ps worse in the flat timing of the top.
set_max_fanout $max_fanout [current_design]
repair_design
set design_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$design_wns >= -$repair_reach} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -max_passes $repair_passes
} else {
  puts [format "setup repair skipped: worst slack %.1f ps is beyond %.0f ps" $design_wns $repair_reach]
}
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/reports/5_1_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/reports/5_1_cts_hold.txt
report_clock_skew -digits 1 > $out/reports/5_1_cts_skew.txt
report_clock_latency -digits 1 > $out/reports/5_1_cts_latency.txt
report_cts -out_file $out/reports/5_1_cts_tree.txt

set summary [open $out/reports/5_1_cts_summary.txt w]
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
foreach corner $stage_corners {
  puts $summary [format "hold_%s_ps %.1f" $corner [corner_worst_slack $corner min]]
}
puts $summary "delay_buffers $delay_buffers"
write_clock_summary $summary
write_buffer_summary $summary
close $summary

write_db $out/5_1_cts.odb
