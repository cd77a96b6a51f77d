# CLOCK GROUP BALANCE
# The tree stage balances the gated branches on placement parasitics. After the route their means
# lay 281 to 350 ps at SS on the lane, while the registers under one gate stayed within 4 ps of
# each other (run lane_clock_groups_1). Here each group more than clock_balance_tolerance from the
# target is moved toward it on sign-off's parasitics: a late group loses the delay buffer in front
# of its gate, the gate takes the size that brings its group nearest, and an early group gets up
# to clock_balance_buffers delay cells in front of the gate's clock pin, each of the master that
# comes nearest. The new cells stand at the gate until legalization, and their nets have no
# parasitics until the route, so the figures here are estimates.
set clock_balance_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx5_ASAP7_75t_L}
set clock_balance_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate above a register, or "" where buffers alone lead to the clock pin
proc balance_gate_of {inst clock_net} {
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
    set inst [balance_driver $input_net]
    if {$inst eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return ""
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_group_mean {members gate} {
  return [balance_mean [lmap pin [dict get $members $gate] {get_property $pin arrival_max_rise}]]
}

proc balance_spread {members} {
  set arrivals {}
  dict for {gate pins} $members {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc balance_nearest_master {inst_name choices members gate target} {
  set best ""
  set best_error inf
  foreach master $choices {
    replace_cell $inst_name $master
    set error [expr {abs([balance_group_mean $members $gate] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $master
    }
  }
  replace_cell $inst_name $best
}

# Balances the gated groups to the ungated registers' mean at the current scene, and returns the
# figures for the round's summary
proc balance_clock_groups {tolerance max_buffers} {
  global clock_balance_gates clock_balance_cells
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    dict lappend members [balance_gate_of $inst $clock_net] [get_pins [$inst getName]/CLK]
  }
  if {![dict exists $members ""] || [dict size $members] < 2} {
    error "clock balance: no ungated registers or no gated group in [$block getName]"
  }
  set spread_before [balance_spread $members]
  set target [balance_group_mean $members ""]
  set added 0
  set removed 0
  set resized 0
  dict for {gate pins} $members {
    if {$gate eq "" || abs([balance_group_mean $members $gate] - $target) <= $tolerance} continue
    set inst [$block findInst $gate]
    set size [[$inst getMaster] getName]
    if {[balance_group_mean $members $gate] > $target + $tolerance} {
      set driver [balance_driver [[$inst findITerm CLK] getNet]]
      if {$driver ne "NULL" && [string match gate_delay* [$driver getName]]} {
        remove_buffers [$driver getName]
        incr removed
      }
    }
    balance_nearest_master $gate $clock_balance_gates $members $gate $target
    for {set count 0} {$count < $max_buffers &&
        [balance_group_mean $members $gate] < $target - $tolerance} {incr count} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_pins $gate/CLK]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance -net_name clock_balance_net
      set clock_pin [$inst findITerm CLK]
      [$clock_pin getNet] setSigType CLOCK
      balance_nearest_master [[balance_driver [$clock_pin getNet]] getName] $clock_balance_cells \
        $members $gate $target
      balance_nearest_master $gate $clock_balance_gates $members $gate $target
      incr added
    }
    if {[[$inst getMaster] getName] ne $size} {
      incr resized
    }
  }
  set means [lmap gate [dict keys $members] {
    if {$gate eq ""} continue
    balance_group_mean $members $gate
  }]
  return [format "target %.1f ps, spread %.1f to %.1f ps, gated means %.1f to %.1f ps, %d delay cells added, %d removed, %d gates resized" \
    $target $spread_before [balance_spread $members] [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means] $added $removed $resized]
}
