# Holds a placed partition to the floorplan and scan targets of its flow settings.
# Usage: FLOW_LEVEL=detector_lane FLOOR_DB=build/detector_lane/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
source flow/common/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
read_db $::env(FLOOR_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as OpenROAD reports it. Filler and decap cells of a
# filled database are left out, since they only take the space that the others leave.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]

# The target is judged on the placed database. On a later one the figure is only reported.
if {[info exists ::env(FLOOR_REPORT_ONLY)]} {
  puts [format "utilization of %s: %.1f%%, reported only" [file tail $::env(FLOOR_DB)] [expr {100 * $utilization}]]
  exit
}
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# CHANNELS
# Each side of a macro faces another macro or the core edge. The gap is either a channel of at
# most max_channel or a logic area of at least min_logic_gap. The pin side must be open and
# must not share its channel with another macro's pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  set south 0
  set north 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      set shape [lindex $geometry 1]
      if {[$shape xMin] <= [$box xMin]} { incr west }
      if {[$shape xMax] >= [$box xMax]} { incr east }
      if {[$shape yMin] <= [$box yMin]} { incr south }
      if {[$shape yMax] >= [$box yMax]} { incr north }
    }
  }
  set sides [list west $west east $east south $south north $north]
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
}

proc gap {inst side} {
  global macros core
  set box [$inst getBBox]
  switch $side {
    west  { set gap [expr {[$box xMin] - [$core xMin]}] }
    east  { set gap [expr {[$core xMax] - [$box xMax]}] }
    south { set gap [expr {[$box yMin] - [$core yMin]}] }
    north { set gap [expr {[$core yMax] - [$box yMax]}] }
  }
  set facing core
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    set beside_y [expr {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]}]
    set beside_x [expr {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]}]
    if {$side eq "west" && $beside_y && [$o xMax] <= [$box xMin] && [$box xMin] - [$o xMax] < $gap} {
      set gap [expr {[$box xMin] - [$o xMax]}]
      set facing $other
    }
    if {$side eq "east" && $beside_y && [$o xMin] >= [$box xMax] && [$o xMin] - [$box xMax] < $gap} {
      set gap [expr {[$o xMin] - [$box xMax]}]
      set facing $other
    }
    if {$side eq "south" && $beside_x && [$o yMax] <= [$box yMin] && [$box yMin] - [$o yMax] < $gap} {
      set gap [expr {[$box yMin] - [$o yMax]}]
      set facing $other
    }
    if {$side eq "north" && $beside_x && [$o yMin] >= [$box yMax] && [$o yMin] - [$box yMax] < $gap} {
      set gap [expr {[$o yMin] - [$box yMax]}]
      set facing $other
    }
  }
  return [list [um $gap] $facing]
}

set opposite {west east east west south north north south}
set problems {}
set widest 0.0
foreach inst $macros {
  set pins [pin_side $inst]
  foreach side {west east south north} {
    lassign [gap $inst $side] width facing
    if {$width > $max_channel && $width < $min_logic_gap} {
      lappend problems [format "%s %s: %.2f um" [$inst getName] $side $width]
    }
    if {$width <= $max_channel} {
      set widest [expr {max($widest, $width)}]
    }
    if {$side eq $pins} {
      if {$width <= 0} {
        lappend problems "[$inst getName] has its pins against [expr {$facing eq "core" ? "the core edge" : [$facing getName]}]"
      }
      if {$facing ne "core" && [pin_side $facing] eq [dict get $opposite $side]} {
        lappend problems "[$inst getName] shares its pin channel with [$facing getName]"
      }
    }
  }
}
if {![llength $macros]} {
  verdict channels 1 "no macros"
} else {
  verdict channels [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : [format "widest %.2f um of %.0f, logic gaps at least %.0f um" $widest $max_channel $min_logic_gap]}]
}

# MACRO ORIENTATION
set problems {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientation} {
    lappend problems "[$inst getName] [$inst getOrient]"
  }
}
verdict "macro orientation" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems ", "] : "[llength $macros] macros in $macro_orientation"}]

# PIN SIDES
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} break
  }
  set box [$bterm getBBox]
  switch $side {
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    east  { set ok [expr {[$box xMax] == [$die xMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$ok} {
    lappend problems "$name not on the $side edge"
  }
}
verdict "pin sides" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "[llength [$block getBTerms]] pins as set"}]

# SCAN CHAINS
# Follows each chain from scan_in through buffers and inverters, flop by flop, to scan_out
proc next_links {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_links [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set problems {}
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set links [next_links $net]
    set flops [lsearch -all -inline -index 0 $links flop]
    set ports [lsearch -all -inline -index 0 $links port]
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0 1]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend problems "chain $chain meets [$flop getName] twice"
        break
      }
      dict set on_chain [$flop getName] $chain
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
      break
    } else {
      lappend problems "chain $chain forks or ends after $length flops"
      break
    }
  }
  lappend lengths $length
  if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
    lappend problems "chain $chain ends on [$last getName]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $on_chain] != $scan_flops} {
  lappend problems "[dict size $on_chain] of $scan_flops scan flops on a chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "unbalanced lengths $lengths"
}
set unswapped 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr unswapped
  }
}
if {$unswapped} {
  lappend problems "$unswapped flops without scan"
}
verdict "scan chains" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems ", "] : "$chain_count chains of $lengths flops"}]

# ROUTING LAYERS
# No pin, supply wire or signal wire above the partition's top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend problems "[$net getName] supply wire on [$layer getName]"
          break
        }
      }
    }
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] guided on [$layer getName]"
      break
    }
  }
}

# Routed wires, decoded segment by segment (opcode 12 ends the wire)
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] routed on [$layer getName]"
      break
    }
  }
}
verdict "routing layers" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 9] ", "] : "pins, grid and $wired routed nets at or below $top_layer"}]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
