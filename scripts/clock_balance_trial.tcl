source flow/common/back_end.tcl
set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
set stage_input $::env(FLOW_OUT)/6_final.odb
set stage_corners ss
source flow/common/open_corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl
read_spef -corner ss $::env(FLOW_OUT)/6_final.spef
set_propagated_clock [all_clocks]
unset_timing_derate

set balance_tolerance 4.0              ;# ps, as the timer reports arrivals in the SDC's unit
set balance_max_buffers 4
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

set clock_net [[$block findBTerm clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate above a register, or "" where buffers alone lead to the clock pin
proc gate_of {inst} {
  global clock_net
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
    set inst [driver_of $input_net]
    if {$inst eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers by the gate above them
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  dict lappend members [gate_of $inst] [get_pins [$inst getName]/CLK]
}
if {![dict exists $members ""] || [dict size $members] < 2} {
  error "no ungated registers or no gated group in [$block getName]"
}

proc group_mean {gate} {
  global members
  return [mean [lmap pin [dict get $members $gate] {get_property $pin arrival_max_rise}]]
}

proc summary {tag} {
  global members
  set arrivals {}
  set means {}
  dict for {gate pins} $members {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {$gate ne ""} {
      lappend means [group_mean $gate]
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: registers %.1f to %.1f ps (spread %.1f), ungated mean %.1f, group means %.1f to %.1f" \
    $tag $low $high [expr {$high - $low}] [group_mean ""] [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means]]
}

# The master among the choices that brings the gate's group nearest the target
proc nearest_master {inst_name choices gate target} {
  set best ""
  set best_error inf
  foreach master $choices {
    replace_cell $inst_name $master
    set error [expr {abs([group_mean $gate] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $master
    }
  }
  replace_cell $inst_name $best
}

# BALANCING
# Nothing is written back. The new cells are neither legalized nor routed and their nets have no
# wire, so the figures are an estimate (run lane_clock_balance_trial_1).
summary before
set target [group_mean ""]
set added 0
set removed 0
dict for {gate pins} $members {
  if {$gate eq "" || abs([group_mean $gate] - $target) <= $balance_tolerance} continue
  set inst [$block findInst $gate]
  if {[group_mean $gate] > $target + $balance_tolerance} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match gate_delay* [$driver getName]]} {
      remove_buffers [$driver getName]
      incr removed
    }
  }
  nearest_master $gate $gate_sizes $gate $target
  for {set count 0} {$count < $balance_max_buffers && [group_mean $gate] < $target - $balance_tolerance} {incr count} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_pins $gate/CLK]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name balance_delay -net_name balance_delay_net
    nearest_master [[driver_of [[$inst findITerm CLK] getNet]] getName] $delay_cells $gate $target
    nearest_master $gate $gate_sizes $gate $target
    incr added
  }
}
summary "after balancing ($added delay cells, $removed removed)"
set off 0
dict for {gate pins} $members {
  if {$gate ne "" && abs([group_mean $gate] - $target) > 10.0} {
    incr off
  }
}
puts "groups more than 10 ps off: $off"
