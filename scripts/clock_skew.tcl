set check_name "clock skew"
source scripts/flat_design.tcl
if {$::env(FLAT_CLOCKS) ne "propagated"} {
  puts "FAIL $check_name: clocks must be propagated"
  exit 1
}

# Insertion is measured without derates, which enter the timing checks instead
unset_timing_derate

# TAPS
# Each partition tap is a clock gate and the top's tap a buffer, named u_tap_*
set taps [dict create]
foreach cell [get_cells u_tap_*] {
  set name [get_full_name $cell]
  if {![regexp {^u_tap_(lane[0-3]|qr|top)\.} $name -> tree]} continue
  set tree [expr {$tree eq "qr" ? "u_qr" : $tree eq "top" ? "top" : "u_$tree"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    dict set taps $tree [get_property $pin arrival_max_rise]
  }
}
foreach tree [concat top $partitions] {
  if {![dict exists $taps $tree]} {
    puts "FAIL $check_name: no tap found for $tree"
    exit 1
  }
}

# SINKS
# Every flop and SRAM clock pin of clk, sorted into the tree of its tap
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "FAIL $check_name: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  dict lappend sinks [level_of [get_full_name $pin]] $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set all {}
set below_all {}
set means {}
puts [format "%-8s %7s %8s %8s %8s %8s %10s" tree sinks "tap" "min" "max" "mean" "below tap"]
foreach tree [concat top $partitions] {
  set values [dict get $sinks $tree]
  set tap [dict get $taps $tree]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend all {*}$values
  lappend below_all [expr {$low - $tap}] [expr {$high - $tap}]
  lappend means [mean $values]
  puts [format "%-8s %7d %8.1f %8.1f %8.1f %8.1f %4.1f..%.1f" $tree [llength $values] $tap $low $high \
    [mean $values] [expr {$low - $tap}] [expr {$high - $tap}]]
}

# BUDGETS AND TARGETS
set failed 0
proc verdict {name value limit unit} {
  global failed corner
  set ok [expr {$value <= $limit}]
  if {!$ok} {
    incr failed
  }
  puts [format "%s %s at %s: %.1f %s, limit %.0f %s" [expr {$ok ? "PASS" : "FAIL"}] $name $corner $value $unit $limit $unit]
}
set tap_values [dict values $taps]
set below_low [tcl::mathfunc::min {*}$below_all]
set below_high [tcl::mathfunc::max {*}$below_all]
verdict "pin to tap" [tcl::mathfunc::max {*}$tap_values] 200 ps
verdict "below a tap" $below_high 330 ps
verdict "tap spread" [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}] 20 ps
verdict "below-tap window" [expr {$below_high - $below_low}] 50 ps
verdict "spread of the tree means" [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] 5 ps
verdict "insertion" [tcl::mathfunc::max {*}$all] 595 ps
verdict "skew" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] 100 ps
exit [expr {$failed ? 1 : 0}]
