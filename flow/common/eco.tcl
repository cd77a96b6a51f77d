source flow/common/back_end.tcl
set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
# ROUNDS
# The first round repairs the filled database. The second repairs what still fails on the routes
# that the first round left, which are the routes that are signed off, and reroutes only the nets
# that it touched. The first round's clean route lays every signal net again, so its repair of
# slew and hold rested on routes that were then replaced (run detector_lane_eco_6). A third round,
# and a fourth on the third's routes, can repair hold alone (eco_hold_only).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set stage_input $::env(FLOW_OUT)/[lindex {6_1_fill 6_2_eco 6_3_eco 6_4_eco} [expr {$round - 1}]].odb
set stage_name [lindex {6_2_eco 6_3_eco 6_4_eco 6_5_eco} [expr {$round - 1}]]

# SIGN-OFF PARASITICS
# The stage runs in two sessions. The first has signoff extract the filled database, so that the
# repair sees the same parasitics as the slack check. The level's configuration must take the
# database from its [vars] entry "database". The second session reads the SPEF of each corner and
# repairs setup, hold, slew and load on the routed database where they fail.
set parasitics [file dirname $::env(FLOW_OUT)]/signoff/$level.eco[expr {$round == 1 ? "" : $round}]
if {$::env(ECO_STEP) eq "extract"} {
  exec signoff run signoff/$level.toml --only parasitics -D database=$stage_input \
    -j $threads --out $parasitics >@ stdout 2>@ stderr
  exit
}

# ECO SETTINGS
set eco_setup_margin 10.0            ;# ps, over sign-off's slack at SS
set eco_route_retries 3
# The incremental global route after the round: its extra iterations for overflow, and whether
# it may leave overflow to the detailed route. A level's eco_hook.tcl can change both.
set eco_groute_iterations 50
set eco_groute_allow_congestion 0
set eco_route_clean 0
# After the incremental global route, every signal net but the clock nets can lose its wires and
# be routed again from the guides, which keep the topology of the signed-off routes.
set eco_route_rewire 0
# Slew margin of the design repair, in percent of the limit, for nets whose route can change
set eco_slew_margin 0
# Whether a net that still breaks the slew limit after the design repair, and whose route detours
# far from its pins, gets a repeater at the far end of the detour
set eco_detour_repeaters 0
set eco_detour_min 20.0              ;# um between the pins' box and the farthest route guide
# Whether a buffer that drives a net on a path failing setup at SS by eco_setup_margin, whose route
# strays eco_detour_min or more from its pins, moves to its loads, so that the nets on both sides
# of it are routed again (SETUP ON DETOURS below)
set eco_setup_detours 0
# A round that repairs hold alone, where it fails, and routes only the nets it touched. The design
# and setup repairs change nets whose sign-off parasitics the timer then keeps: a QN pin that lost
# four of its five loads to a new buffer still read 60 ps instead of 40 at FF, so the hold repair
# after them passed an endpoint that missed by 0.8 ps once routed (run detector_lane_eco_8).
set eco_hold_only 0
# In a round that repairs hold alone, setup is repaired by swapping the cells of each failing path
# to SLVT, which keeps every cell's outline and pins, so that no net is routed again
set eco_setup_flavour 0
# Whether a round that repairs hold alone repairs slew and load too, where they fail on sign-off's
# parasitics. The second round lays every signal net again, and in run signoff_clean_build_2 its
# routes left six pins over the slew limit (up to 718 ps at SS) that a hold-only round passed on.
set eco_slew_repair 0
# After the detailed route, the nets that its markers name, and the signal nets of every cell
# within reach of a marker, lose their wires and are routed again, up to this many times, the
# reach growing each time. Routed again alone from the same guides, the nets of the QR engine's 20 first-
# round markers came back to the same 20 (run signoff_clean_build_3).
set eco_marker_retries 2
set eco_marker_reach 1.0             ;# um
# Passes of each detailed route of the round, the marker retries' included. With few markers
# left, the router's passes work on the boxes round the markers with many costs, and each can
# take long: in run signoff_clean_build_7 the lane's second round held 3 markers from pass 41
# on, and its passes took 15 to 50 minutes each. A level's hook can stop the route earlier and
# leave the last markers to the retries, which free the wires round them.
set eco_droute_iterations $droute_iterations
# Whether the nets' non-default rules are taken off before the detailed route. The tree stage
# gives each tree's root nets double spacing; sign-off holds them to the LEF's spacing. With the
# clock wires kept, the lane's third round found 353 markers of that double spacing beside the
# root nets, mostly by their pins and the supply rails on M1 and M2, which 64 passes and a second
# route of those nets left as they were (run eco_round3_replay_1); sign-off's DRC passed them.
# Taken off, the route cleared its 638 first markers in three passes (run eco_round3_replay_2).
# By default they are taken off in every round that keeps the clock wires: the QR engine's first
# round kept 16 markers of that spacing in run signoff_clean_build_3.
set eco_clock_ndr_off ""
# Hold slack in ps under which a round repairs hold, up to hold_margin
set eco_hold_trigger 0.0
# Whether the round balances the gated clock groups again before its repairs (clock_balance.tcl)
set eco_clock_balance 0
set eco_clock_balance_tolerance 4.0  ;# ps
set eco_clock_balance_buffers 4
# Slew in ps at TT over which a leaf net of the clock tree is split in two (clock_split.tcl); 0
# leaves the tree as it is
set eco_clock_leaf_slew 0
# Threads of the round
set eco_threads $threads
if {[file exists flow/$level/eco_hook.tcl]} {
  source flow/$level/eco_hook.tcl
}
if {$round > 1} {
  set eco_route_clean 0
}
if {$eco_clock_ndr_off eq ""} {
  set eco_clock_ndr_off [expr {!$eco_route_clean}]
}

# The repair corners, and TT where the round splits clock leaves, whose limit sign-off checks there
set stage_corners $repair_corners
if {$eco_clock_leaf_slew > 0} {
  lappend stage_corners tt
}
source flow/common/open_corners.tcl
set_thread_count $eco_threads
source flow/common/fill_cells.tcl
source flow/common/clock_report.tcl
set block [ord::get_db_block]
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

proc violations {} {
  global stage_corners
  set found {}
  set setup [corner_worst_slack ss max]
  if {$setup < 0} {
    lappend found [format "setup_ss_ps %.1f" $setup]
  }
  foreach corner $stage_corners {
    set slack [corner_worst_slack $corner min]
    if {$slack < 0} {
      lappend found [format "hold_%s_ps %.1f" $corner $slack]
    }
  }
  foreach {name count} [list max_slew [sta::max_slew_violation_count] \
      max_capacitance [sta::max_capacitance_violation_count]] {
    if {$count} {
      lappend found "${name}_violations $count"
    }
  }
  return $found
}

proc write_slack {file tag} {
  global stage_corners
  puts $file [format "%s_wns_ps %.1f" $tag [corner_worst_slack ss max]]
  puts $file [format "%s_tns_ps %.1f" $tag \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]]
  foreach corner $stage_corners {
    puts $file [format "%s_hold_%s_ps %.1f" $tag $corner [corner_worst_slack $corner min]]
  }
}

set summary [open $out/reports/${stage_name}_summary.txt w]
write_slack $summary before
set before [violations]
if {$eco_clock_leaf_slew > 0} {
  source flow/common/clock_split.tcl
  set leaves [clock_leaves_over tt $eco_clock_leaf_slew]
  puts $summary "eco: clock leaves over $eco_clock_leaf_slew ps at TT [llength $leaves]"
}
if {![llength $before] && !$eco_clock_balance && !($eco_clock_leaf_slew > 0 && [llength $leaves])} {
  puts $summary "eco: no setup, hold, slew or load violation, database unchanged"
  close $summary
  write_db $out/$stage_name.odb
  exit
}
puts $summary "eco: before [join $before {, }]"
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 \
  > $out/reports/${stage_name}_setup_before.txt

# ECO ROUND
# Unchanged cells are locked around legalization, so that only new and resized cells move, and
# every net of a cell that was added, resized, moved or rewired is routed again. The repaired nets are estimated by the
# incremental global route, the others keep sign-off's parasitics.
proc connections {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pairs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pairs
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus] [connections $inst]]
}
remove_fillers
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {!$eco_route_clean} {
  global_route -start_incremental
}
if {$eco_clock_balance} {
  source flow/common/clock_balance.tcl
  puts $summary "eco: clock groups balanced, [balance_clock_groups $eco_clock_balance_tolerance $eco_clock_balance_buffers]"
}
if {$eco_clock_leaf_slew > 0 && [llength $leaves]} {
  puts $summary "eco: clock leaves split [split_clock_leaves $leaves]"
  # Times the split at once, its new nets without wires
  puts $summary "eco: clock leaves over $eco_clock_leaf_slew ps at TT after the split, the new nets\
    without wires, [llength [clock_leaves_over tt $eco_clock_leaf_slew]]"
}

# SETUP ON DETOURS
# The incremental global route of a round sends some nets round the SRAMs when the channel mouths
# are full. In run signoff_clean_build_8 the second round's slew buffers on two SRAM address pins
# of column 1's bank 0 were placed in the band 29 um above the pins, and their nets ran down the
# far side of the SRAM and round its foot: 95 um beyond their pins, about 150 ps of wire and
# 300 ps of buffer at SS, and setup -328.2 ps. Routed again with its pins where they were, such a
# net kept its detour (run eco_detour_probe_1), but once its driver had moved, it and the net
# into the driver came back short (run eco_detour_probe_2). So a buffer with one load moves
# beside that load, outside the macro where the load is a macro pin, and a buffer with more loads
# moves to their mean; the legalizer puts it on the nearest free site. Other drivers stay and are
# named in the log.
# How far a net's route strays from its pins: the largest distance from the pins' box to the
# centre of one of its route guides, in DBU
proc route_detour {db_net} {
  set box [$db_net getTermBBox]
  set far 0
  foreach guide [$db_net getGuides] {
    set g [$guide getBox]
    set x [expr {([$g xMin] + [$g xMax]) / 2}]
    set y [expr {([$g yMin] + [$g yMax]) / 2}]
    set far [expr {max($far, max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax]))}]
  }
  return $far
}
# Where a buffer goes, as the lower left corner of its outline: the mean of its loads' pins, or
# beside a single load that is a macro pin, a micron off the macro's edge nearest the pin
proc detour_target {loads buffer} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set master [$buffer getMaster]
  set x 0
  set y 0
  foreach iterm $loads {
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0 / [llength $loads]}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0 / [llength $loads]}]
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [[$inst getMaster] isBlock]} {
    set m [$inst getBBox]
    set step [expr {$dbu + max([$master getWidth], [$master getHeight]) / 2.0}]
    set edges [list [list [expr {$x - [$m xMin]}] [expr {[$m xMin] - $step}] $y] \
      [list [expr {[$m xMax] - $x}] [expr {[$m xMax] + $step}] $y] \
      [list [expr {$y - [$m yMin]}] $x [expr {[$m yMin] - $step}]] \
      [list [expr {[$m yMax] - $y}] $x [expr {[$m yMax] + $step}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  }
  return [list [expr {int($x - [$master getWidth] / 2.0)}] [expr {int($y - [$master getHeight] / 2.0)}]]
}
# The buffers moved, which the legalizer may move again
set detour_moved {}
proc setup_detour_moves {margin min_detour} {
  global block detour_moved
  set dbu [$block getDbUnitsPerMicron]
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$inst eq "NULL" || [dict exists $seen [$db_net getName]]} continue
      dict set seen [$db_net getName] 1
      if {[$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]]} continue
      set far [route_detour $db_net]
      if {$far < $min_detour * $dbu} continue
      set loads [lsearch -all -inline -not -exact [$db_net getITerms] [sta::sta_to_db_pin $pin]]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set line [format "setup detour: net %s, %.1f um beyond its pins, driver %s (%s), %d loads" \
        [$db_net getName] [expr {$far / double($dbu)}] [$inst getName] $cell [llength $loads]]
      if {![llength $loads] || ![get_property [lindex [get_lib_cells */$cell] 0] is_buffer] ||
          [$inst getPlacementStatus] ne "PLACED" || [dict exists $detour_moved [$inst getName]]} {
        puts "$line, left"
        continue
      }
      lassign [detour_target $loads $inst] x y
      $inst setLocation $x $y
      dict set detour_moved [$inst getName] 1
      puts [format "%s, moved to (%.1f, %.1f)" $line [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return [dict size $detour_moved]
}
# The nets on both sides of a moved buffer keep the parasitics of their old routes until they are
# routed again, so the repairs of the round leave them as they are
proc moved_buffer_nets {} {
  global block detour_moved
  set nets {}
  foreach name [dict keys $detour_moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
if {$eco_setup_detours} {
  puts $summary "eco: buffers on setup detours moved [setup_detour_moves $eco_setup_margin $eco_detour_min]"
  foreach net [moved_buffer_nets] {
    $net setDoNotTouch 1
  }
}

# REPEATERS ON DETOURS
# repair_design buffers along the Steiner tree of a net's pins. A net that the router sent round
# congestion keeps the slew of its routed length: in run detector_lane_eco_8 a BUFx6f drove
# 57 um of pins over 230 um of route, up a channel, over the SRAMs and down the next channel, and
# its loads read 505 ps at SS. Such a net, untouched by the repair and still over the limit on
# sign-off's parasitics, gets a repeater at the centre of its route guide farthest from its pins,
# which splits the route near its middle; the legalizer moves the repeater to the nearest site.
proc slew_violator_pins {} {
  global out stage_name
  set file $out/reports/${stage_name}_slew_violators.txt
  report_check_types -max_slew -violators > $file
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
# Whether a point lies in a row and outside every macro, by a micron
proc placeable {x y} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$x < [$core xMin] + $dbu || $x > [$core xMax] - $dbu ||
      $y < [$core yMin] + $dbu || $y > [$core yMax] - $dbu} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    if {$x > [$b xMin] - $dbu && $x < [$b xMax] + $dbu && $y > [$b yMin] - $dbu && $y < [$b yMax] + $dbu} {
      return 0
    }
  }
  return 1
}
# The pins of each net that a pin in the list is on
proc net_pins {pins} {
  set nets {}
  foreach pin_name $pins {
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set nets [get_full_name $net] [lsort [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]]
  }
  return $nets
}
# Nets still over the limit whose pins the design repair left as they were
proc detour_repeaters {nets_before min_detour} {
  global block detour_moved
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  dict for {name pins} [net_pins [slew_violator_pins]] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} continue
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [llength [$db_net getBTerms]]} continue
    set on_moved 0
    foreach iterm [$db_net getITerms] {
      if {[dict exists $detour_moved [[$iterm getInst] getName]]} {
        set on_moved 1
      }
    }
    if {$on_moved} continue
    set guides [$db_net getGuides]
    if {![llength $guides]} continue
    set box [$db_net getTermBBox]
    set far 0
    foreach guide $guides {
      set g [$guide getBox]
      set x [expr {([$g xMin] + [$g xMax]) / 2}]
      set y [expr {([$g yMin] + [$g yMax]) / 2}]
      if {![placeable $x $y]} continue
      set outside [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {$outside > $far} {
        set far $outside
        set point [list $x $y]
      }
    }
    if {$far < $min_detour * $dbu} continue
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {![get_property [lindex [get_lib_cells */$cell] 0] is_buffer]} {
      set cell BUFx6f_ASAP7_75t_R
    }
    lassign $point x y
    insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name detour_repeater
    puts [format "detour repeater: net %s, %s at (%.1f, %.1f), route %.1f um beyond its pins" \
      [$db_net getName] $cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($far) / $dbu}]]
    incr inserted
  }
  return $inserted
}
if {$eco_detour_repeaters} {
  set detour_nets [net_pins [slew_violator_pins]]
}
if {!$eco_hold_only || ($eco_slew_repair && [llength [lsearch -all -inline -regexp $before {^max_(slew|capacitance)_}]])} {
  if {$eco_slew_margin > 0} {
    repair_design -slew_margin $eco_slew_margin
  } else {
    repair_design
  }
}
if {$eco_detour_repeaters} {
  puts $summary "eco: detour repeaters [detour_repeaters $detour_nets $eco_detour_min]"
}

# Buffer removal is left out: on the routed database it crashed in the slew estimate (signal 11
# in Resizer::stitchTrees). Rebuffering stopped with RSZ-0074 on nets the incremental route missed.
if {!$eco_hold_only} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering
}

# FLAVOUR SWAPS
# Whether two masters are one cell, or flavours of one cell
proc same_outline {old new} {
  global eco_setup_flavour
  if {$old eq $new} {
    return 1
  }
  if {!$eco_setup_flavour} {
    return 0
  }
  set a [flavour_of $old]
  set b [flavour_of $new]
  return [expr {[llength $a] && [llength $b] && [lindex $a 0] eq [lindex $b 0]}]
}
# The platform's flavours of a cell share its outline and pins, so a swap needs no new route.
proc flavour_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name match base flavour]} {
    return [list $base $flavour]
  }
  return {}
}
proc flavour_swaps {margin} {
  set db [ord::get_db]
  set swapped 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set found 0
    foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 100 \
        -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        set parts [flavour_of [[$inst getMaster] getName]]
        if {![llength $parts] || [lindex $parts 1] eq "SL"} continue
        set master [$db findMaster "[lindex $parts 0]SL"]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr swapped
        incr found
      }
    }
    if {!$found} break
  }
  return $swapped
}
if {$eco_hold_only && $eco_setup_flavour} {
  puts $summary "eco: cells swapped to SLVT on setup paths [flavour_swaps $eco_setup_margin]"
}

# Hold is repaired only where it fails, or in a round with a hold trigger, where it is under that
# slack. Repair up to the margin put 148 buffers on scan paths at FF, and their nets stopped the
# route with DRT-1231 after 45 minutes.
set hold_failing 0
foreach corner $stage_corners {
  if {[corner_worst_slack $corner min] < $eco_hold_trigger} {
    set hold_failing 1
  }
}
if {$hold_failing} {
  repair_timing -hold -hold_margin $hold_margin
}
foreach net [moved_buffer_nets] {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [same_outline [lindex [dict get $placed $name] 0] [[$inst getMaster] getName]] &&
      ![dict exists $detour_moved $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
set touched {}
set old_nets {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location status pairs
    if {[$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    # Pin swaps change the connections alone
    if {[same_outline $master [[$inst getMaster] getName]] && $location eq [$inst getLocation] &&
        $pairs eq [connections $inst]} continue
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    foreach {pin net_name} $pairs {
      lappend old_nets $net_name
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets that a changed or removed cell was on before the round, whose loads may have moved
dict for {name record} $placed {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net_name} [lindex $record 3] {
      lappend old_nets $net_name
    }
  }
}
foreach net_name $old_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $net_name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "eco: cells added $added, resized $resized, nets rerouted [dict size $touched]"

# NOTHING TO ROUTE
# A round that changed no cell and no net keeps every route as it was. Called on such a database,
# the detailed route found 703 markers in its first pass, stopped twice on DRT-1231 at pins of
# untouched nets and ended with 343 markers (run signoff_clean_build_2).
if {![dict size $touched] && !$eco_route_clean} {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  puts $summary "eco: no net changed, routes kept, no detailed route"
  write_db $out/$stage_name.odb
  write_slack $summary after
  puts $summary "eco: after [join [violations] {, }]"
  close $summary
  exit
}

# CLEAN ROUTE
# The router can stop with DRT-1231 in a later pass on a pin of an untouched cell, once it rips up
# that pin's net (run detector_lane_eco_2). Pin access is computed with the wires in place, and a
# pin hemmed in by them gets no access point. A level can have every signal net lose its wires
# and be routed again as in the route stages, global route included. The incremental global route
# left congestion after 10 iterations, and without the layer adjustment of the global route stage,
# which the database does not keep, the detailed route from its guides started at 30,494
# violations and still had 1,586 after nine passes (run detector_lane_eco_3).
if {$eco_route_clean} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -congestion_report_file $out/reports/${stage_name}_congestion.rpt \
    -congestion_iterations $eco_groute_iterations -allow_congestion -verbose
} else {
  set groute_args [list -end_incremental -congestion_iterations $eco_groute_iterations]
  if {$eco_groute_allow_congestion} {
    lappend groute_args -allow_congestion
  }
  global_route {*}$groute_args
  if {$eco_route_rewire} {
    set rewired 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
    puts $summary "eco: wires of $rewired signal nets destroyed, routed again from the guides"
  }
}

if {$eco_clock_ndr_off} {
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts $summary "eco: non-default rule taken off $ndr_nets nets"
}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that the round did not
# touch. The router's messages are kept in a file, the wires of every net named there are
# destroyed too, and the route runs again.
proc route_round {route_log} {
  global block summary out stage_name eco_droute_iterations eco_route_retries
  set attempt 0
  while 1 {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $out/reports/${stage_name}_drc.rpt \
      -droute_end_iter $eco_droute_iterations -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} break
    set file [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    incr attempt
    if {$attempt > $eco_route_retries || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 on $pin, which is not found in the database"
      }
      set net [$iterm getNet]
      puts $summary "eco: DRT-1231 on $pin, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
set route_log $out/reports/${stage_name}_route.log
route_round $route_log

# MARKERS LEFT
proc routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
# The signal and clock nets that the router's markers name, and the signal nets of every cell
# within reach of a marker's box
proc marker_nets {file reach} {
  global block
  set nets {}
  set boxes {}
  if {![file exists $file]} {
    return $nets
  }
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    }
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        close $report
        error "marker on net $name, which is not found in the database"
      }
      if {[routable $net]} {
        dict set nets $name $net
      }
    }
  }
  close $report
  set margin [ord::microns_to_dbu $reach]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] < $x0 - $margin || [$cell xMin] > $x1 + $margin ||
          [$cell yMax] < $y0 - $margin || [$cell yMin] > $y1 + $margin} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [routable $net] && [$net getSigType] ne "CLOCK"} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  return $nets
}
for {set retry 1} {$retry <= $eco_marker_retries} {incr retry} {
  set nets [marker_nets $out/reports/${stage_name}_drc.rpt [expr {$eco_marker_reach * $retry}]]
  if {![dict size $nets]} break
  puts $summary "eco: markers left, wires of [dict size $nets] nets destroyed and routed again ($retry)"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_round $route_log.$retry
}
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
puts $summary "eco: drc_markers $drc_markers, antenna_violations $antenna_violations, unrouted_nets [llength $unrouted]"
if {[llength $unrouted] || $antenna_violations} {
  close $summary
  error "eco route: [llength $unrouted] nets without wires, $antenna_violations antenna violations"
}
write_db $out/$stage_name.odb

# The figures after the round rest on estimates for the rerouted nets, and 6_final extracts again
estimate_parasitics -global_routing
write_slack $summary after
puts $summary "eco: after [join [violations] {, }]"
if {$eco_clock_leaf_slew > 0} {
  puts $summary "eco: clock leaves over $eco_clock_leaf_slew ps at TT after, on the global route's estimate,\
    [llength [clock_leaves_over tt $eco_clock_leaf_slew]]"
}
close $summary
