source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set corner $::env(CORNER)
set stage $::env(STAGE)
file mkdir $report_dir

# One corner a session, so that no arrival mixes corners. The partitions' views are the slow
# ones at every corner until their own fast and typical views exist.
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/$stage.odb
set partition_libs [expr {$corner eq "FF" ? $::env(PARTITION_FAST_LIBS) : $::env(PARTITION_LIBS)}]
foreach file [concat [corner_libs $corner] $sram_lib $partition_libs] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(FLOW_SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Insertion is measured without derates, since OCV enters the timing checks
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# TAPS
# The lane and QR engine taps are their clock pins, behind their gates; the top's tap is the
# output of its matched buffer, where its own tree starts.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} { lappend taps [$inst getName]/clk }
}
set taps [lsort $taps]
lappend taps u_tap_top.u_buf/Y
if {[llength $taps] != 6} { error "expected six taps, found [llength $taps]: $taps" }

set report [open $report_dir/taps_$corner.txt w]
puts $report "corner $corner, $stage, [expr {[info exists ::env(SPEF)] ? "extracted" : "estimated"}] parasitics, no derates"
puts $report [format "%-22s %12s" tap "arrival (ps)"]
set arrivals {}
foreach tap $taps {
  set value [arrival $tap]
  lappend arrivals $value
  puts $report [format "%-22s %12.1f" $tap $value]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts $report [format "spread %.1f ps, pin to tap %.1f to %.1f ps" [expr {$latest - $earliest}] $earliest $latest]

# BELOW THE TOP'S TAP
set tap_arrival [arrival u_tap_top.u_buf/Y]
set below {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane\d|u_qr)/|\.u_icg/} $name]} continue
  set value [arrival $name]
  if {$value eq ""} continue
  lappend below [expr {$value - $tap_arrival}]
}
set count [llength $below]
set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$below]] / $count}]
puts $report [format "top sinks %d below tap: mean %.1f, %.1f to %.1f ps, target %.1f at SS" \
  $count $mean [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] $below_tap_target]
set near_mean [llength [lmap value $below {expr {abs($value - $mean) <= 25.0 ? 1 : [continue]}}]]
set near_target [llength [lmap value $below {expr {abs($value - $below_tap_target) <= 25.0 ? 1 : [continue]}}]]
puts $report [format "top sinks within 25 ps: %d of the mean, %d of the target" $near_mean $near_target]

# CLOCK SLEW
# Every input pin on the top's clk nets below the taps, the partitions' own pins aside. The
# sign-off clock check holds register clock pins to 60 ps at TT.
set sink_slews {}
set worst_slew 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $partitions} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set value [get_property $pin slew_max_rise]
    if {$value eq ""} continue
    if {[get_property $pin is_register_clock]} { lappend sink_slews $value }
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin $name
    }
  }
}
set over [llength [lmap value $sink_slews {expr {$value > 60.0 ? 1 : [continue]}}]]
puts $report [format "clock slew: register clock pins up to %.1f ps, %d over 60 ps; any clock input up to %.1f ps (%s)" \
  [tcl::mathfunc::max {*}$sink_slews] $over $worst_slew $worst_pin]

# BY SUBTREE AND PLACE
# Each sink is traced up its clock net to the subtree root below the tap, and counted at the
# west die edge, the east die edge or inside, to show where the slow tail of a subtree sits.
set roots {clock_top_regs clock_top_sram u_gate_packet.u_icg u_gate_factor.u_icg}
set edge_width 12.0
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDefUnits])}]

proc subtree_of {iterm roots} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[$driver getName] in $roots} { return [$driver getName] }
    set iterm ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} { set iterm $other }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

set groups {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane\d|u_qr)/|\.u_icg/} $name]} continue
  set value [arrival $name]
  if {$value eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set root [subtree_of $iterm $roots]
  if {$root eq ""} { set root other }
  set x [expr {[lindex [$inst getLocation] 0] / double([$block getDefUnits])}]
  set place [expr {$x < $edge_width ? "west edge" : ($x > $die_width - $edge_width ? "east edge" : "inside")}]
  dict lappend groups [list $root $place] [expr {$value - $tap_arrival}]
}
puts $report [format "%-22s %-10s %6s %8s %8s %8s" subtree place sinks mean min max]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts $report [format "%-22s %-10s %6d %8.1f %8.1f %8.1f" {*}$key [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $report
puts [exec cat $report_dir/taps_$corner.txt]
