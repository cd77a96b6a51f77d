source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set corner $::env(CORNER)
set stage $::env(STAGE)
file mkdir $report_dir

# One corner a session, so that no arrival mixes corners. The partitions' views are the slow
# ones at TT too unless their typical views are given.
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/$stage.odb
set partition_libs [expr {$corner eq "FF" ? $::env(PARTITION_FAST_LIBS) : $::env(PARTITION_LIBS)}]
if {$corner eq "TT" && [info exists ::env(PARTITION_TYPICAL_LIBS)]} {
  set partition_libs $::env(PARTITION_TYPICAL_LIBS)
}
foreach file [concat [corner_libs $corner] $sram_lib $partition_libs] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(FLOW_SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock {*}$clock_wire_rc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics extracted
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  # The same layers and adjustment as the flow's global route, so that the H-tree and the upper
  # tree nets are estimated on the layers that they will be routed on
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics estimated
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

set report_file $report_dir/taps[expr {[info exists ::env(GLOBAL_ROUTE)] ? "_groute" : ""}]_$corner.txt
set report [open $report_file w]
puts $report "corner $corner, $stage, $parasitics parasitics, no derates"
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

# BELOW EVERY TAP
# A partition's sinks come from its own final views at this corner, counted from its clock pin
# without derates (build/LEVEL/reports/7_views_CORNER_clock.txt)
if {[info exists ::env(PARTITION_BUILD)]} {
  puts $report [format "%-22s %8s %8s %8s %8s %10s" tap "to tap" "mean" "min" "max" "to sink"]
  foreach tap $taps value $arrivals {
    if {$tap eq "u_tap_top.u_buf/Y"} {
      set figures [list $mean [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
    } else {
      set level [[[$block findInst [file dirname $tap]] getMaster] getName]
      set name [string tolower $corner]
      set file $::env(PARTITION_BUILD)/$level/reports/7_views_${name}_clock.txt
      if {![file readable $file]} { error "missing $file" }
      set text [read [open $file]]
      set figures {}
      foreach figure {mean min max} {
        if {![regexp -line "^insertion_${name}_${figure}_ps (\\S+)$" $text -> number]} {
          error "no insertion_${name}_${figure}_ps in $file"
        }
        lappend figures $number
      }
    }
    lassign $figures level_mean level_min level_max
    puts $report [format "%-22s %8.1f %8.1f %8.1f %8.1f %10.1f" $tap $value $level_mean $level_min $level_max \
      [expr {$value + $level_max}]]
  }
}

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

# BY SUBTREE AND REGION
# Each sink is traced up its clock net to the subtree root below the tap, and counted in the
# region of the tree stage's split: beyond the spine to the west or east, or north, south, west
# or east of the QR engine inside it.
set roots {clock_top_regs clock_top_sram u_gate_packet.u_icg u_gate_factor.u_icg}
set dbu [$block getDefUnits]
set centre_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set spine_west 0.0
set die_width [expr {2 * $centre_x}]
set spine_east $die_width
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    detector_lane {
      if {[$box xMax] / $dbu < $centre_x} {
        set spine_west [expr {max($spine_west, [$box xMax] / double($dbu))}]
      } else {
        set spine_east [expr {min($spine_east, [$box xMin] / double($dbu))}]
      }
    }
    qr_engine {
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
        engine_west engine_south engine_east engine_north
    }
  }
}

proc region_of {x y} {
  if {$x < $::spine_west / 2} { return west }
  if {$x > ($::spine_east + $::die_width) / 2} { return east }
  if {$y >= $::engine_north} { return north }
  if {$y < $::engine_south} { return south }
  return [expr {$x < ($::engine_west + $::engine_east) / 2 ? "beside_west" : "beside_east"}]
}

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
  set root [subtree_of $iterm $roots]
  if {$root eq ""} { set root other }
  lassign [$iterm getAvgXY] found x y
  set region [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  dict lappend groups [list $root $region] [expr {$value - $tap_arrival}]
}
puts $report [format "%-22s %-12s %6s %8s %8s %8s" subtree region sinks mean min max]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts $report [format "%-22s %-12s %6d %8.1f %8.1f %8.1f" {*}$key [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $report
puts [exec cat $report_file]
