set check_name "top channels"
set path $::env(OWN_TOP_DB)
if {![file readable $path]} {
  puts "FAIL $check_name: missing $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set max_channel 12.0
set min_logic_gap 24.0
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# UTILIZATION
# Cells, taps and macros over the core, as OpenROAD counts it
set used 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend blocks $inst
  }
}
puts [format "utilization pregel_demod: %.1f%% of a %.1f x %.1f um core" \
  [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}] [um [$core dx]] [um [$core dy]]]

# CHANNELS
# The gap from each side of a partition or SRAM to the next block or the die edge facing it. It
# is a channel up to max_channel and a logic area from min_logic_gap on, and nothing between.
set channels {}
set problems {}
foreach inst $blocks {
  set box [$inst getBBox]
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr {[$box xMin] - [$die xMin]}] }
      east  { set gap [expr {[$die xMax] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$die yMin]}] }
      north { set gap [expr {[$die yMax] - [$box yMax]}] }
    }
    set facing "die edge"
    foreach other $blocks {
      if {$other eq $inst} continue
      set o [$other getBBox]
      set beside_y [expr {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]}]
      set beside_x [expr {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]}]
      switch $side {
        west  { set distance [expr {$beside_y && [$o xMax] <= [$box xMin] ? [$box xMin] - [$o xMax] : ""}] }
        east  { set distance [expr {$beside_y && [$o xMin] >= [$box xMax] ? [$o xMin] - [$box xMax] : ""}] }
        south { set distance [expr {$beside_x && [$o yMax] <= [$box yMin] ? [$box yMin] - [$o yMax] : ""}] }
        north { set distance [expr {$beside_x && [$o yMin] >= [$box yMax] ? [$o yMin] - [$box yMax] : ""}] }
      }
      if {$distance ne "" && $distance < $gap} {
        set gap $distance
        set facing [$other getName]
      }
    }
    set width [um $gap]
    if {$width <= $max_channel} {
      lappend channels [list $width [$inst getName] $side $facing]
    } elseif {$width < $min_logic_gap} {
      lappend problems [format "%s %s to %s: %.2f um" [$inst getName] $side $facing $width]
    }
  }
}
set channels [lsort -real -decreasing -index 0 $channels]
foreach channel [lrange $channels 0 4] {
  lassign $channel width name side facing
  puts [format "  %6.2f um  %s %s to %s" $width $name $side $facing]
}
if {![llength $blocks]} {
  puts "FAIL $check_name: no partition or SRAM in [$block getName]"
  exit 1
}
set widest [expr {[llength $channels] ? [lindex $channels 0 0] : 0.0}]
if {[llength $problems]} {
  puts "FAIL top channels: [join $problems {, }]"
  exit 1
}
puts [format "PASS top channels: %d channels, widest %.2f um, limit %.0f um; other gaps at least %.0f um" \
  [llength $channels] $widest $max_channel $min_logic_gap]
