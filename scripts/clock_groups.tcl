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

set clock_net [[$block findBTerm clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The cells from a register's clock pin up to the level's clock net
proc clock_cells {inst} {
  global clock_net
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set input_net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input_net [$pin getNet]
      }
    }
    if {$input_net eq "NULL" || $input_net eq $clock_net} break
    set inst [driver_of $input_net]
    if {$inst eq "NULL"} break
    lappend cells "[$inst getName]:[[$inst getMaster] getName]"
  }
  return $cells
}

# OUTPUT
# One line a register: name, arrival (ps), gate or "", cells to the clock pin, x and y (um), cells
set out [open $::env(CLOCK_GROUPS_OUT) w]
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set cells [clock_cells $inst]
  set gate ""
  foreach cell $cells {
    if {[string match *:ICG* $cell]} {
      set gate [lindex [split $cell :] 0]
      break
    }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%s" [$inst getName] $arrival $gate [llength $cells] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $cells ,]]
  incr registers
}
close $out
if {!$registers} {
  error "no register found in [$block getName]"
}
puts "clock groups: $registers registers written to $::env(CLOCK_GROUPS_OUT)"
