source flow/common/back_end.tcl
set stage_input $::env(FLOW_OUT)/4_place.odb
set stage_corners $repair_corners
source flow/common/open_corners.tcl
source flow/common/clock_report.tcl
set block [ord::get_db_block]
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl

# SETTINGS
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
# With clock gates in the netlist the builder is asked to keep the same number of levels on the
# gated branches as on the free ones, which it otherwise balances only coarsely.
set tree_args {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tree_args -balance_levels
    break
  }
}

# Dummy loads are left out: the tree builder picks an SLVT inverter for them and then finds no
# master for it (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$tree_args

# A leaf below a clock gate would stop the SRAM with that gate's enable, so only leaves whose
# input traces back to the clock pin through buffers alone are taken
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

# Each SRAM clock pin gets a buffer of its own, placed at the nearest tap and driven from the
# tap's clock input net. A tap is a clock gate, or a leaf buffer that no gate feeds. Most
# registers sit behind gates, so the free leaves are few and far from the macros, and an SRAM
# hung on one was clocked 150 ps after its write registers at FF. The buffer stands at the tap
# and not at the pin, because the north row's pins lie where no row is near, and a buffer
# legalized away from its pin after hold repair left 67 ps of hold misses.
set sram_buffers 0
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best_net NULL
  set best_distance inf
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set input_net NULL
    if {[string match ICG* $master_name]} {
      set input_net [[$inst findITerm CLK] getNet]
    } elseif {[string match clkbuf* [$inst getName]]} {
      set output_net NULL
      foreach buffer_pin [$inst getITerms] {
        if {[$buffer_pin isOutputSignal]} {
          set output_net [$buffer_pin getNet]
        }
      }
      if {$output_net eq "NULL"} continue
      set leaf 0
      foreach load [$output_net getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf || ![ungated_leaf $inst [$clock_port getNet]]} continue
      foreach buffer_pin [$inst getITerms] {
        if {[$buffer_pin isInputSignal]} {
          set input_net [$buffer_pin getNet]
        }
      }
    }
    if {$input_net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $input_net
      set best_tap $inst
    }
  }
  if {$best_net eq "NULL"} {
    error "no clock tap for [[$iterm getInst] getName]"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] \
    sram_clock_buffer_$sram_buffers]
  set buffer_net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation {*}[$best_tap getLocation]
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName], beside [$best_tap getName]"
  incr sram_buffers
}
global_connect

# GATED BRANCHES
# The builder left the branches below the clock gates up to 115 ps apart, which put hold misses
# on thousands of scan links and register pairs between them. A gate whose registers are clocked
# early on average gets a delay buffer ahead of its clock pin, one a round, until every gate's
# mean lies within half a buffer of the latest mean, the free registers' included.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach net_pin [$net getITerms] {
      if {[$net_pin isOutputSignal]} {
        set driver [$net_pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net NULL
    foreach driver_pin [$driver getITerms] {
      if {[$driver_pin isInputSignal]} {
        set net [$driver_pin getNet]
      }
    }
  }
  return free
}

set_propagated_clock [all_clocks]
set gate_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend gate_pins [clock_gate_of [sta::sta_to_db_pin $pin]] $pin
}

# The target is the latest mean of the tree as built. A buffer goes in where a gate's mean lies
# more than half a step below it, and the step is measured on the gates of the round before.
set gate_target {}
set gate_step 20.0                   ;# ps, until measured
set gate_buffers 0
set delayed {}
for {set round 0} {$round < 6 && [dict size $gate_pins] > 1} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {gate pins} $gate_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $gate [expr {$sum / [llength $pins]}]
  }
  if {$gate_target eq ""} {
    set gate_target [tcl::mathfunc::max {*}[dict values $means]]
  }
  if {[llength $delayed]} {
    set rise 0.0
    foreach {gate before} $delayed {
      set rise [expr {$rise + [dict get $means $gate] - $before}]
    }
    set gate_step [expr {$rise / ([llength $delayed] / 2)}]
  }
  set delayed {}
  dict for {gate mean} $means {
    if {$gate eq "free" || $gate_target - $mean <= $gate_step / 2} continue
    lassign [[$block findInst $gate] getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $gate/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_delay_${gate_buffers}_ -net_name gate_delay_net_${gate_buffers}_
    [[[$block findInst $gate] findITerm CLK] getNet] setSigType CLOCK
    incr gate_buffers
    lappend delayed $gate $mean
  }
  puts [format "gate delay round %d: target %.1f ps, step %.1f ps, %d buffers" \
    $round $gate_target $gate_step [expr {[llength $delayed] / 2}]]
  if {![llength $delayed]} break
}
puts "gate delay buffers: $gate_buffers"
if {$gate_buffers || $sram_buffers} {
  detailed_placement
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
while {$clock_insertion_target - [dict get $insertion slow_mean] > $step / 2} {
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
puts "delay buffers at the root: $delay_buffers"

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
