source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
set script_dir [file dirname [info script]]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# DESIGN AND TIMING VIEWS
# Slow and fast corners, so that hold is repaired where it binds. The SRAMs have a typical view
# only and take it at both.
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/3_place.odb
define_corners slow fast
foreach file [concat [corner_libs SS] $sram_lib $::env(PARTITION_LIBS)] {
  read_liberty -corner slow $file
}
foreach file [concat [corner_libs FF] $sram_lib $::env(PARTITION_FAST_LIBS)] {
  read_liberty -corner fast $file
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M6-M7

set_wire_rc -clock {*}$clock_wire_rc

# H-TREE
source $script_dir/htree.tcl

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc add_root {name input_net master} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] clk_[string map {clock_ ""} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

# TOP TAP SPLIT
# The two group gates and two buffers matched to the tap share the tap's net, one buffer for the
# registers and one for the symbol buffer's SRAMs. Each of the top's four subtrees then starts
# one cell below the tap and is padded to the target on its own. The tree builder would put the
# SRAMs on a macro tree of its own, clocked well before the flops, and hanging them on the
# register tree's leaves put them 130 to 180 um from their drivers (run pregel_demod_cts_1).
set tap_net [[$top_tap findITerm Y] getNet]
set gates {}
foreach iterm [$tap_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $gate_master]} {
    lappend gates [$iterm getInst]
  }
}
if {[llength $gates] != 2} { error "expected two group gates on [$tap_net getName], found [llength $gates]" }
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $group_gate_cell]
}
set srams [instances_of $sram_master]
if {[llength $srams] != 6} { error "expected six $sram_master instances, found [llength $srams]" }
set sram_pins [lmap sram $srams {$sram findITerm clk}]

set root_master [[ord::get_db] findMaster $pad_cell]
set regs_root [add_root clock_top_regs $tap_net $root_master]
set sram_root [add_root clock_top_sram $tap_net $root_master]
foreach iterm [$tap_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in [concat $gates $regs_root $sram_root]} continue
  set root [expr {$iterm in $sram_pins ? $sram_root : $regs_root}]
  $iterm disconnect
  $iterm connect [output_net $root]
}
set step [microns [expr {([[$top_tap getMaster] getWidth] + [[[lindex $gates 0] getMaster] getWidth]) / 2 + 54}]]
place_fixed $regs_root [expr {$top_tap_x - $step}] [expr {$top_tap_y + $row_height}]
place_fixed $sram_root [expr {$top_tap_x + $step}] [expr {$top_tap_y + $row_height}]
place_fixed [lindex $gates 0] [expr {$top_tap_x - $step}] $top_tap_y
place_fixed [lindex $gates 1] [expr {$top_tap_x + $step}] $top_tap_y
set subtree_roots [list $regs_root $sram_root {*}$gates]

# REGION SPLIT
# The builder balances a net over its whole bounding box from a root at the middle of its sinks.
# The packet gate's inside tree was rooted over the QR engine's north edge, 123 um from the tap,
# so that the registers east of the engine, 100 um from the tap, were reached over 330 um of tree,
# and the waist registers near the west die edge took 95 ps more than the bulk (run
# pregel_demod_final_2). Each root therefore drives one strong buffer beside it for each region
# that holds some of its sinks, and each of these nets gets a tree of its own. The regions follow
# the macros. Sinks in the outer half of a lane's width (the die edge and the far end of a waist
# channel) go west or east, and the rest lie north, south, west or east of the QR engine.
set die_width [microns [$die xMax]]
set spine_west 0.0
set spine_east $die_width
foreach lane $lanes {
  set box [$lane getBBox]
  if {[microns [$box xMax]] < $centre_x} {
    set spine_west [expr {max($spine_west, [microns [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [microns [$box xMin]])}]
  }
}
set engine_box [$qr getBBox]
lassign [lmap value [list [$engine_box xMin] [$engine_box yMin] [$engine_box xMax] [$engine_box yMax]] {microns $value}] \
  engine_west engine_south engine_east engine_north

proc region_of {x y} {
  if {$x < $::spine_west / 2} { return west }
  if {$x > ($::spine_east + $::die_width) / 2} { return east }
  if {$y >= $::engine_north} { return north }
  if {$y < $::engine_south} { return south }
  return [expr {$x < ($::engine_west + $::engine_east) / 2 ? "beside_west" : "beside_east"}]
}

set split_master [[ord::get_db] findMaster $split_cell]
set tree_roots {}
set split_count 0
foreach root $subtree_roots {
  set net [output_net $root]
  set regions [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend regions [region_of [microns $x] [microns $y]] $iterm
  }
  lassign [$root getLocation] root_x root_y
  foreach region [lsort [dict keys $regions]] {
    set split [odb::dbInst_create $block $split_master clock_split_$split_count]
    set split_net [odb::dbNet_create $block clk_split_$split_count]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $net
    [$split findITerm Y] connect $split_net
    foreach iterm [dict get $regions $region] {
      $iterm disconnect
      $iterm connect $split_net
    }
    $split setLocation $root_x [expr {$root_y + round((2 + $split_count % 6) * $row_height * $dbu)}]
    $split setPlacementStatus PLACED
    puts [format "%-22s %-12s %5d sinks on clock_split_%d" [$root getName] $region [llength [dict get $regions $region]] $split_count]
    lappend tree_roots $split
    incr split_count
  }
}
# The builder moves a tree's driver to the middle of its sinks unless the driver is fixed
detailed_placement
foreach split $tree_roots {
  $split setPlacementStatus FIRM
}

# TOP TREE
# pclk gets an ordinary tree of its own in the APB block
set tree_nets [lmap root $tree_roots {[output_net $root] getName}]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
puts "top tree nets: $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets {*}$top_tree_args

# The builder keeps its buffers off the partitions, so the leaf nets of the port registers at the
# die edges reach back to the spine (up to 230 um and 504 ps of slew in run pregel_demod_route_7).
# Their long wires get repeaters here, ahead of the pads. The H-tree's nets are dont_touch, and
# the repair stops at the first one that it finds too long, so the length limit is set just
# above the H-tree's longest driver-to-load distance.
repair_clock_nets -max_wire_length [expr {ceil($htree_reach) + 5}]

# HEAVY STAGES
# Some nets of the built trees still drive too much: the SRAM leaves (25 fF a clk pin), roots
# of 32 leaf buffers, and leaves whose sinks the placer spread around the QR engine and the
# symbol buffer. Such a net is cut at the median of its longer side until each part holds at
# most the pin load below, and a leaf net also until each part spans at most the length below.
# Each part then gets a buffer at its centre.
set part_load 30.0    ;# fF of pin capacitance
set part_span 60.0    ;# um, width plus height of a leaf part's pins
set part_master [[ord::get_db] findMaster $part_cell]

proc pin_load {iterm} {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if {$cell eq "NULL"} { return 0.0 }
  set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
  if {$port eq "NULL"} { return 0.0 }
  return [expr {1e15 * [$port capacitance NULL max]}]
}

proc cut_loads {loads span_limit} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total [tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 3}]]
  if {[llength $loads] == 1 || ($total <= $::part_load && $width + $height <= $span_limit)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_loads [lrange $sorted 0 [expr {$half - 1}]] $span_limit] \
    [cut_loads [lrange $sorted $half end] $span_limit]]
}

set part_count 0
set below_roots {}
foreach root $tree_roots {
  lappend below_roots [output_net $root]
}
while {[llength $below_roots] > 0} {
  set net [lindex $below_roots 0]
  set below_roots [lrange $below_roots 1 end]
  set loads {}
  set span_limit $part_span
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [microns $x] [microns $y] [pin_load $iterm]]
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lappend below_roots [output_net $inst]
      set span_limit 1e9
    }
  }
  set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]

  # A lone register far from its driver gets a buffer beside it. The builder skips a net of one
  # sink, and the repeaters of the repair left 142 um of wire and 136 ps of slew on the east
  # edge's llr_valid register (run pregel_demod_clock_3).
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] iterm x y
    lassign [[output_iterm $driver] getAvgXY] found driver_x driver_y
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] &&
        abs($x - [microns $driver_x]) + abs($y - [microns $driver_y]) > $part_span} {
      set part_net [odb::dbNet_create $block clk_part_$part_count]
      $part_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $part_master clock_part_$part_count]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $part_net
      $iterm disconnect
      $iterm connect $part_net
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      incr part_count
    }
  }
  if {[llength $loads] < 2} continue

  # A leaf buffer that the legalizer put away from its sinks moves to their centre, so that the
  # long wire carries one buffer input instead of the sinks
  if {$span_limit < 1e9 && [regexp {^clkbuf_} [$driver getName]]} {
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $driver setPlacementStatus PLACED
  }

  set parts [cut_loads $loads $span_limit]
  if {[llength $parts] < 2} continue

  # A builder's leaf is copied once for each part, each copy fed from the leaf's own input, so
  # that its sinks keep the depth of the other leaves. A buffer below the leaf put them one stage
  # late, up to 45 ps over the bulk in the north tree (run pregel_demod_clock_3).
  set copy_leaf [expr {$span_limit < 1e9 && [regexp {^clkbuf_} [$driver getName]]}]
  set feed [expr {$copy_leaf ? [[$driver findITerm A] getNet] : $net}]
  set master [expr {$copy_leaf ? [$driver getMaster] : $part_master}]
  foreach part $parts {
    # A buffer alone in its part stays on the net, where a new one would only add a stage
    if {[llength $part] == 1 && [regexp {^BUF} [[[[lindex $part 0 0] getInst] getMaster] getName]]} continue
    set part_net [odb::dbNet_create $block clk_part_$part_count]
    $part_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clock_part_$part_count]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $part_net
    foreach load $part {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $part_net
    }
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr part_count
  }
  if {$copy_leaf} {
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "$part_count part buffers below the subtree roots"
detailed_placement

# PADS TO THE TARGET
# The trees are built, so the roots may move again in legalization, which a wider trim cell needs
foreach root $tree_roots {
  $root setPlacementStatus PLACED
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

# Sinks of a subtree, found through its buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      if {[output_net $inst] ne "NULL"} { lappend sinks {*}[tree_sinks [output_net $inst]] }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_below_tap {root} {
  set tap_arrival [arrival "[$::top_tap getName]/Y"]
  set total 0.0
  set sinks [tree_sinks [output_net $root]]
  foreach pin $sinks {
    set total [expr {$total + [arrival $pin] - $tap_arrival}]
  }
  return [list [expr {$total / [llength $sinks]}] [llength $sinks]]
}

# Each pad is one buffer between a subtree's root cell and its tree, measured at SS without
# derates. A subtree slower than the target sets the level for the others, so that the top's
# own sinks stay balanced. The figure is the mean over the subtree's sinks.
detailed_placement
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set slowest 0.0
foreach root $tree_roots {
  lassign [mean_below_tap $root] mean sinks
  puts [format "%-22s %5d sinks, below tap %6.1f ps before pads" [$root getName] $sinks $mean]
  set slowest [expr {max($slowest, $mean)}]
}
set level [expr {max($below_tap_target, $slowest)}]
puts [format "padding to %.1f ps below the tap, target %.1f ps" $level $below_tap_target]

# TRIM
# A pad moves a subtree by about 30 ps. The rest is trimmed by the size of the split buffer, which
# drives the long wire: of the candidates, the cell that brings the mean nearest the level.
proc trim {root candidates level} {
  set best [[$root getMaster] getName]
  lassign [mean_below_tap $root] best_mean
  foreach cell $candidates {
    $root swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    lassign [mean_below_tap $root] trimmed
    if {abs($trimmed - $level) < abs($best_mean - $level)} {
      set best $cell
      set best_mean $trimmed
    }
  }
  $root swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return $best_mean
}

set pad_count 0
foreach root $tree_roots {
  lassign [mean_below_tap $root] mean sinks
  # Pads stand beside the tree's first buffer where the root drives only that one, so that the
  # strong root keeps the long wire and each pad adds a short stage
  set pad_spot [$root getLocation]
  set loads [lsearch -all -inline -not [lmap iterm [[output_net $root] getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] == 1} {
    set pad_spot [[[lindex $loads 0] getInst] getLocation]
  }
  set pads 0
  while {$pads < 24 && $mean < $level} {
    set driver [output_iterm $root]
    set net [$driver getNet]
    set pad_net [odb::dbNet_create $block clk_pad_$pad_count]
    $pad_net setSigType CLOCK
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] clock_pad_$pad_count]
    $driver disconnect
    $driver connect $pad_net
    [$pad findITerm A] connect $pad_net
    [$pad findITerm Y] connect $net
    lassign $pad_spot x y
    $pad setLocation $x [expr {$y + round($row_height * $dbu)}]
    $pad setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    lassign [mean_below_tap $root] padded
    if {$padded > $level} {
      # This pad overshoots the level: take it back out, the trim below fills the rest
      [$pad findITerm A] disconnect
      [$pad findITerm Y] disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      $driver disconnect
      $driver connect $net
      break
    }
    set mean $padded
    incr pads
    incr pad_count
  }
  set mean [trim $root $trim_cells $level]
  puts [format "%-22s %5d sinks, below tap %6.1f ps with %d pads and a %s" [$root getName] $sinks $mean $pads \
    [[$root getMaster] getName]]
}

# A trimmed root loads its gate or root buffer less, which moves its siblings, so each root is
# trimmed once more between its own cell's neighbours in the list
foreach root $tree_roots {
  set index [lsearch $trim_cells [[$root getMaster] getName]]
  set mean [trim $root [lrange $trim_cells [expr {max(0, $index - 1)}] [expr {$index + 1}]] $level]
  puts [format "%-22s below tap %6.1f ps after the second trim, %s" [$root getName] $mean [[$root getMaster] getName]]
}

# LEGALIZATION
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
foreach root $tree_roots {
  lassign [mean_below_tap $root] mean sinks
  puts [format "%-22s below tap %6.1f ps after legalization" [$root getName] $mean]
}

write_db $out_dir/4_1_tree.odb

# REPAIR WITH THE BUILT TREE
# The SDC is read again, with its derates, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
global_connect
check_placement -verbose

write_db $out_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/4_cts_hold.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt
set summary [open $report_dir/4_cts_summary.txt w]
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
