source flow/common/back_end.tcl
set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
# LAST SLEW REPAIR
# The last ECO round times its repairs on sign-off's parasitics, but its design repair buffers on
# the nets' pin positions alone, and its detour repeaters go only to a guide of the detour that
# lies inside the core and outside the macros. In run signoff_clean_build_9 two nets stayed over
# the limit after the lane's fourth round: a BUFx12 drove two AND3 inputs 74 um away through
# guides that climb to the die's top edge and come down beside an SRAM (about 260 um, 44 fF,
# 487.8 ps at SS against 320), and an AO21x2 drove an SRAM address pin 23 um away through about
# 210 um of guides (332.6 ps). This stage extracts the last round's routes again and gives each
# net still over the slew or load limit at any corner one repeater halfway between its driver and
# its farthest load, where a row lies; the legalizer puts it on the nearest free site. The
# repeater's nets are routed again.
set stage_input $::env(FLOW_OUT)/6_5_eco.odb
set stage_name 6_6_slew
set parasitics [file dirname $::env(FLOW_OUT)]/signoff/$level.slew
if {$::env(ECO_STEP) eq "extract"} {
  exec signoff run signoff/$level.toml --only parasitics -D database=$stage_input \
    -j $threads --out $parasitics >@ stdout 2>@ stderr
  exit
}

set stage_corners {ss tt ff}
source flow/common/open_corners.tcl
source flow/common/fill_cells.tcl
source flow/common/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set sdc_file constraints/$level.sdc
source flow/common/read_sdc.tcl
foreach corner $stage_corners {
  set spef $parasitics/parasitics/[string toupper $corner].spef
  if {![file exists $spef]} {
    error "no sign-off parasitics for $corner: $spef"
  }
  read_spef -corner $corner $spef
}
set summary [open $out/reports/${stage_name}_summary.txt w]

# The pins over the slew or load limit at any corner, from the violators' report
proc limit_violator_pins {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set report [open $file]
  set pins {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      close $report
      error "unparsed line in $file: $line"
    }
  }
  close $report
  return [lsort -unique $pins]
}
set pins [limit_violator_pins $out/reports/${stage_name}_violators_before.txt]
puts $summary "slew: pins over the slew or load limit before [llength $pins]"
if {![llength $pins]} {
  puts $summary "slew: database unchanged"
  close $summary
  write_db $out/$stage_name.odb
  exit
}

# Whether a point lies on a row, outside every macro by a micron
set rows [lmap row [$block getRows] {$row getBBox}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc on_row {x y} {
  global rows macros dbu
  foreach box $macros {
    if {$x > [$box xMin] - $dbu && $x < [$box xMax] + $dbu && $y > [$box yMin] - $dbu && $y < [$box yMax] + $dbu} {
      return 0
    }
  }
  foreach box $rows {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# The repeater's point: halfway between the driver and the farthest load, or the point on a row
# nearest to it on the straight line between them. The routes of these nets stray round the
# SRAMs and along the die's edge, where there are no rows, so a point halfway along the route
# would put the repeater far off; with their drivers moved, such nets came back short in run
# eco_detour_probe_2. Returns x, y and the distance to the farthest load in DBU, or nothing when
# no point of that line lies on a row.
proc repeater_point {from loads} {
  set far [lindex $loads 0]
  foreach load $loads {
    if {[manhattan $from $load] > [manhattan $from $far]} {
      set far $load
    }
  }
  lassign $from x0 y0
  lassign $far x1 y1
  set length [manhattan $from $far]
  set steps [expr {max(1, int($length / 500))}]
  set best ""
  for {set i 0} {$i <= $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $steps}]
    if {![on_row $x $y]} continue
    set off [expr {abs($i - $steps / 2.0)}]
    if {$best eq "" || $off < $best} {
      set best $off
      set at [list $x $y]
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list {*}$at $length]
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set nets {}
foreach pin $pins {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set nets [get_full_name $net] $net
}
set repeaters 0
set left {}
dict for {name net} $nets {
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || [llength [$db_net getBTerms]] || [$db_net getSigType] eq "CLOCK"} {
    lappend left $name
    continue
  }
  set driver_iterm [$block findITerm [get_full_name $driver]]
  set from [iterm_point $driver_iterm]
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {$iterm ne $driver_iterm} {
      lappend loads [iterm_point $iterm]
    }
  }
  set at [repeater_point $from $loads]
  if {$at eq ""} {
    lappend left $name
    continue
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  if {![get_property [lindex [get_lib_cells */$cell] 0] is_buffer]} {
    set cell BUFx6f_ASAP7_75t_R
  }
  lassign $at x y length
  insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */$cell] 0] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_repeater
  puts [format "slew repeater: net %s, %s at (%.1f, %.1f), its farthest load %.1f um from the driver" \
    $name $cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($length) / $dbu}]]
  incr repeaters
}
puts $summary "slew: repeaters $repeaters"
if {[llength $left]} {
  puts $summary "slew: nets left without a repeater (a port, clock or driverless net, or no row on the line) [join $left { }]"
}
if {!$repeaters} {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  puts $summary "slew: database unchanged"
  close $summary
  write_db $out/$stage_name.odb
  exit
}

# Only the repeaters move in legalization
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [dict get $placed $name]
    continue
  }
  set location [$inst getLocation]
  puts [format "legalized %s at (%.1f, %.1f)" $name [expr {[lindex $location 0] / double($dbu)}] \
    [expr {[lindex $location 1] / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $summary "slew: nets routed again [dict size $touched]"
global_route -end_incremental -congestion_iterations 50
detailed_route -output_drc $out/reports/${stage_name}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTE CHECKS
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set antenna_violations [check_antennas -report_file $out/reports/${stage_name}_antennas.txt]
set drc_markers 0
if {[file exists $out/reports/${stage_name}_drc.rpt]} {
  set report [open $out/reports/${stage_name}_drc.rpt]
  set drc_markers [regexp -all {violation type} [read $report]]
  close $report
}
puts $summary "slew: drc_markers $drc_markers, antenna_violations $antenna_violations, unrouted_nets [llength $unrouted]"
close $summary
if {[llength $unrouted] || $antenna_violations || $drc_markers} {
  error "slew repair route: [llength $unrouted] nets without wires, $antenna_violations antenna violations, $drc_markers markers"
}
write_db $out/$stage_name.odb
