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
set logic_gaps {}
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
    } elseif {$facing ne "die edge"} {
      lappend logic_gaps [format "%.2f um  %s %s to %s" $width [$inst getName] $side $facing]
    }
  }
}
set channels [lsort -real -decreasing -index 0 $channels]
foreach channel $channels {
  lassign $channel width name side facing
  puts [format "  channel %6.2f um  %s %s to %s" $width $name $side $facing]
}
foreach gap $logic_gaps {
  puts "  logic area $gap"
}

# LOGIC REGION
# The spine between the west and east lanes, less its SRAMs and the QR engine, holds the top's
# cells
set west_edge [um [$die xMin]]
set east_edge [um [$die xMax]]
foreach inst $blocks {
  if {[[$inst getMaster] getName] ne "detector_lane"} continue
  set box [$inst getBBox]
  if {[um [$box xMax]] < 0.5 * [um [$die xMax]]} {
    set west_edge [expr {max($west_edge, [um [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [um [$box xMin]])}]
  }
}
set spine_area [expr {($east_edge - $west_edge) * [um [$die dy]]}]
set block_area 0.0
foreach inst $blocks {
  set box [$inst getBBox]
  if {[um [$box xMin]] >= $west_edge && [um [$box xMax]] <= $east_edge} {
    set block_area [expr {$block_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "logic region: spine %.1f to %.1f um, %.0f um2 less %.0f um2 of SRAMs and QR engine; top cells %.0f um2, %.1f%% of what is left" \
  $west_edge $east_edge $spine_area $block_area $cell_area [expr {100 * $cell_area / ($spine_area - $block_area)}]]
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
