# Clock and buffer figures shared by the stages after the tree. Times are in ps.

# Worst slack of one corner, min or max
proc corner_worst_slack {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# Insertion of every register clock pin below the level's clock pin, without derates. It is
# counted from the first pin on the clock port's net, which leaves out the driving cell that the
# SDC puts on the port. With several corners loaded the late arrival is the slowest corner's and
# the early one the fastest corner's, so the loaded corners must include SS and their fastest.
proc clock_insertion {} {
  global sdc_file
  set source [open $sdc_file]
  set text [read $source]
  close $source
  if {![regexp -line {^set_timing_derate -early ([0-9.]+)} $text -> early] ||
      ![regexp -line {^set_timing_derate -late ([0-9.]+)} $text -> late]} {
    error "no early and late derate in $sdc_file"
  }
  unset_timing_derate

  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set root [lindex [get_pins -of_objects [get_nets [$clock_net getName]]] 0]
  set root_late [get_property $root arrival_max_rise]
  set root_early [get_property $root arrival_min_rise]
  set slow {}
  set fast {}
  foreach pin [all_registers -clock_pins] {
    lappend slow [expr {[get_property $pin arrival_max_rise] - $root_late}]
    lappend fast [expr {[get_property $pin arrival_min_rise] - $root_early}]
  }
  set_timing_derate -early $early
  set_timing_derate -late $late
  if {![llength $slow]} {
    error "no register clock pin"
  }

  set result [dict create sinks [llength $slow]]
  foreach name {slow fast} {
    set values [set $name]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set result ${name}_mean $mean
    dict set result ${name}_min [tcl::mathfunc::min {*}$values]
    dict set result ${name}_max [tcl::mathfunc::max {*}$values]
  }
  set outside 0
  foreach value $slow {
    if {abs($value - $::clock_insertion_target) > $::clock_insertion_window} {
      incr outside
    }
  }
  dict set result outside_window $outside
  return $result
}

proc write_clock_summary {file} {
  set insertion [clock_insertion]
  puts $file "clock_sinks [dict get $insertion sinks]"
  puts $file [format "insertion_target_ps %.1f" $::clock_insertion_target]
  foreach {name corner} {slow ss fast ff} {
    foreach figure {mean min max} {
      puts $file [format "insertion_%s_%s_ps %.1f" $corner $figure [dict get $insertion ${name}_$figure]]
    }
    puts $file [format "skew_%s_ps %.1f" $corner \
      [expr {[dict get $insertion ${name}_max] - [dict get $insertion ${name}_min]}]]
  }
  puts $file "sinks_outside_window [dict get $insertion outside_window]"
}

# Cells, area and the share of hold buffers and SLVT cells
proc write_buffer_summary {file} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_area 0.0
  set hold_buffers 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clock_delay* [$inst getName]]} {
      incr clock_buffers
    }
  }
  puts $file "cells $cells"
  puts $file [format "cell_area_um2 %.1f" $cell_area]
  puts $file "clock_buffers $clock_buffers"
  puts $file "hold_buffers $hold_buffers"
  puts $file [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
}
