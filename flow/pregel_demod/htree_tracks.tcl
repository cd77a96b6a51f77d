source [file dirname [info script]]/backend_settings.tcl

# The H-tree runs on M7 from the clk pin up the centre line to the die centre, on M6 across
# to the two lane tap columns, and on M7 up and down to the four lane clock pins. The middle
# branch runs on M7 in a column beside the trunk, down from the centre buffer under the QR
# engine and back up to its gate and the top's tap. Each corridor is blocked for signal routing
# here, ahead of the buses, and handed to the clock by the H-tree script.
set corridor 1.28             ;# 20 M7 tracks: a double-width trunk, its spacing and margin
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc clock_pin_location {inst_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "no placed clk pin on $inst_name" }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc reserve {layer x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] {*}$box
  puts [format "reserved %s %9.3f %9.3f %9.3f %9.3f" $layer $x1 $y1 $x2 $y2]
}

set half [expr {$corridor / 2}]

# Lane taps stand in the spine channels, level with the lane clock pins
lassign [clock_pin_location u_lane0] lane0_x lane0_y
lassign [clock_pin_location u_lane2] lane2_x lane2_y
set west_tap_x [expr {$lane0_x + $spine_channel / 2}]
set east_tap_x [expr {2 * $centre_x - $west_tap_x}]

# TRUNK
reserve M7 [expr {$centre_x - $half}] 0 [expr {$centre_x + $half}] [expr {$centre_y + $half}]

# CROSS BAR
reserve M6 [expr {$west_tap_x - $half}] [expr {$centre_y - $half}] [expr {$east_tap_x + $half}] [expr {$centre_y + $half}]

# RISERS TO THE LANE TAPS
foreach x [list $west_tap_x $east_tap_x] {
  reserve M7 [expr {$x - $half}] [expr {$lane2_y - $half}] [expr {$x + $half}] [expr {$lane0_y + $half}]
}

# MIDDLE BRANCH
# Twice as wide, because the wires down to the branch buffer and back up share the column
lassign [clock_pin_location u_qr] qr_x qr_y
set middle_x [expr {$centre_x + $centre_branch_offset}]
set middle_bottom [expr {$qr_y - 0.81 - $centre_branch_length - $corridor}]
reserve M7 [expr {$middle_x - $corridor}] $middle_bottom [expr {$middle_x + $corridor}] $qr_y
