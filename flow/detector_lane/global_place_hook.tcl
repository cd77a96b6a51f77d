# MACRO PIN LOGIC AT THE CHANNEL MOUTHS
# The global router crosses a macro with a net whose box lies over it, although the macro blocks
# M1 to M4, and then cannot clear the overflow. The placer set the cells on the banks' data and
# address pins east of column 3 or in the band under the macros, so such boxes were common (runs
# detector_lane_polarity_groute_1 and detector_lane_groute_24 to 26). Every cell on a bank's
# signal pins, and each word register that such a cell feeds, is moved into the band where the
# bank's own pin channel opens, keeping its order in x and y. The rest is then placed again around
# the held cells, which are released to detailed placement and repair afterwards.

# BOXES
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_column\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\]} [$inst getName] -> column bank]} {
    error "macro [$inst getName] has no column and bank in its name"
  }
  dict set macro_box $column $bank [$inst getBBox]
  dict lappend macros $column $inst
}
set margin [ord::microns_to_dbu 0.5]
set channel [ord::microns_to_dbu $pin_channel]
dict for {column banks} $macro_box {
  set x0 [expr {[[dict get $banks 0] xMax] + $margin}]
  set x1 [expr {[[dict get $banks 0] xMax] + $channel - $margin}]
  set y0 [expr {[[dict get $banks 0] yMax] + $margin}]
  set y1 [expr {[[dict get $banks 1] yMin] - $margin}]
  dict set column_boxes $column [list $x0 $y0 $x1 $y1]
}

# CELLS
# The clock pins are left out: the tree stage gives each its own driver.
set column_cells {}
dict for {column insts} $macros {
  set members {}
  foreach macro $insts {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "clk"} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock]} {
          dict set members $inst 1
        }
      }
    }
  }
  foreach inst [dict keys $members] {
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[string match column_word* [[$load getInst] getName]]} {
          dict set members [$load getInst] 1
        }
      }
    }
  }
  dict set column_cells $column [dict keys $members]
}

# MOVE AND HOLD
set moved_cells {}
dict for {column insts} $column_cells {
  lassign [dict get $column_boxes $column] x0 y0 x1 y1
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
  set by_y [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 1]}]]
  set count [llength $insts]
  set rank 0
  foreach entry $by_x {
    dict set new_x [lindex $entry 0] [expr {$x0 + ($x1 - $x0) * $rank / $count}]
    incr rank
  }
  set rank 0
  foreach entry $by_y {
    dict set new_y [lindex $entry 0] [expr {$y0 + ($y1 - $y0) * $rank / $count}]
    incr rank
  }
  set area 0.0
  foreach inst $insts {
    $inst setLocation [dict get $new_x $inst] [dict get $new_y $inst]
    $inst setPlacementStatus FIRM
    lappend moved_cells $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "column %d: %d cells, %.1f um2, moved to the channel mouth at x %.1f to %.1f um" \
    $column $count $area [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}

# PLACE AGAIN
global_placement -density $place_density {*}$place_args
foreach inst $moved_cells {
  $inst setPlacementStatus PLACED
}
