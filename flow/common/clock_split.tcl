# CLOCK LEAF SPLIT
# The global route lays the tree's leaf nets, those that reach the registers, on the signal
# layers; only the nets above them take the clock layers. A leaf that spans tens of microns on
# M2 and M3 then brings its far registers a slew over sign-off's clock limit at TT: 22 pins up to
# 124.2 ps against 60 on a few leaves of the lane's gated trees, the worst 12 registers over
# 64 x 32 um from one BUFx16f (run signoff_clean_build_5). Smaller clusters in the tree stage
# gave more such pins (run lane_cts_cluster_trial_1). Here such a leaf, driven by a buffer, is
# cut in two across the longer side of its loads' box. The half farther from the buffer moves to
# a copy of it, fed from the buffer's input net and placed at that half's centre, from where the
# legalizer moves it to the nearest free site.

# Worst slew in ps at a pin in one scene, read from report_slews
proc pin_slew {corner pin} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text "\n"] {
    # pin ^ min:max v min:max
    if {[regexp {\^\s+[-0-9.]+:([-0-9.]+)\s+v\s+[-0-9.]+:([-0-9.]+)\s*$} $line match rise fall]} {
      set worst [expr {max($rise, $fall)}]
    } elseif {[string trim $line] ne ""} {
      error "clock leaf split: unparsed line of report_slews: $line"
    }
  }
  if {$worst eq ""} {
    error "clock leaf split: no slew read for [get_full_name $pin] in: $text"
  }
  return [expr {$worst * [slew_unit_ps]}]
}

# Picoseconds per unit of the reports' time
proc slew_unit_ps {} {
  return [expr {[sta::time_ui_sta 1.0] * 1e12}]
}

# The driver and the loads of a net, as database pins
proc net_driver_loads {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $drivers $loads]
}

# Leaves of the clock tree, nets of the clock type with one driver, no port and two loads or more,
# every one a register's or a clock gate's, whose worst load slew in the scene is over the limit in
# ps, with that slew. The nets above the leaves are left to the tree.
proc clock_leaves_over {corner limit} {
  global block
  set found {}
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    lassign [net_driver_loads $net] drivers loads
    if {[llength $drivers] != 1 || [llength $loads] < 2 || [llength [$net getBTerms]]} continue
    set registers 1
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {![$master isSequential] || [$master isBlock]} {
        set registers 0
      }
    }
    if {!$registers} continue
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [pin_slew $corner [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]])}]
    }
    if {$worst > $limit} {
      lappend found [list [$net getName] $worst]
    }
  }
  if {!$clock_nets} {
    error "clock leaf split: the database has no net of the clock type"
  }
  return $found
}

# The centre of a cell in database units
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits each leaf of the list; returns how many were split. A leaf whose driver is not a buffer
# is named in the log and left, and sign-off then finds its pins.
proc split_clock_leaves {leaves} {
  global block
  set split 0
  foreach leaf $leaves {
    lassign $leaf name worst
    set net [$block findNet $name]
    lassign [net_driver_loads $net] drivers loads
    set driver [[lindex $drivers 0] getInst]
    set master [$driver getMaster]
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    if {![get_property $lib_cell is_buffer]} {
      puts [format "clock leaf %s: %.1f ps, driven by %s, which is not a buffer; left" \
        $name $worst [$master getName]]
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set input_net [$input getNet]

    # The loads in order across the longer side of their box, cut at the middle
    set points {}
    foreach load $loads {
      lappend points [list {*}[cell_centre [$load getInst]] $load]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
    set centres {}
    foreach group $groups {
      set x [expr {round(double([tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]]) / [llength $group])}]
      set y [expr {round(double([tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]]) / [llength $group])}]
      lappend centres [list $x $y]
    }
    lassign [cell_centre $driver] dx dy
    set far 0
    set distance -1
    foreach centre $centres index {0 1} {
      lassign $centre x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $distance} {
        set distance $d
        set far $index
      }
    }

    # The copy of the driver and its net
    set copy_name [$driver getName]_leaf_split
    set copy_net_name ${name}_leaf_split
    if {[$block findInst $copy_name] ne "NULL" || [$block findNet $copy_net_name] ne "NULL"} {
      error "clock leaf split: $copy_name or $copy_net_name is in the database already"
    }
    set copy [odb::dbInst_create $block $master $copy_name]
    set copy_net [odb::dbNet_create $block $copy_net_name]
    $copy_net setSigType CLOCK
    lassign [lindex $centres $far] x y
    set width [[$copy getBBox] getDX]
    set height [[$copy getBBox] getDY]
    $copy setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $copy setPlacementStatus PLACED
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach point [lindex $groups $far] {
      set load [lindex $point 2]
      $load disconnect
      $load connect $copy_net
    }
    puts [format "clock leaf %s: %.1f ps at TT, %d loads, %d moved to %s at (%.1f, %.1f)" \
      $name $worst [llength $loads] [llength [lindex $groups $far]] $copy_name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr split
  }
  return $split
}
