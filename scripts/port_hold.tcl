set check_name "port hold"
source scripts/flat_design.tcl
if {$::env(FLAT_CLOCKS) ne "propagated"} {
  puts "FAIL $check_name: clocks must be propagated"
  exit 1
}

# INTERFACES
# A boundary path is named by the partition port that it crosses
proc interface_of {port} {
  switch -regexp -- $port {
    {^fac_ack}                          { return "factor ack" }
    {^fac_}                             { return factor }
    {^vec_credit$}                      { return "vector credit" }
    {^vec_}                             { return vector }
    {^out_credit$}                      { return "soft-bit credit" }
    {^out_}                             { return "soft bits" }
    {^est_credit$}                      { return "estimate credit" }
    {^est_}                             { return estimates }
    {^fq_}                              { return factor }
    {^rst_n$}                           { return reset }
    {^(scan_en|test_mode|scan_in|scan_out)$} { return test }
  }
  return ""
}

set boundary {}
foreach inst $partitions {
  foreach pin [get_pins $inst/*] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}

# The crossing of one path: the partition-side pin next to the boundary names the port's net,
# and the launch register's clock pin ends the data part of the pin list
proc crossing {path_end} {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set pins [lmap pin [$path pins] {get_full_name $pin}]
  set last [lsearch -exact $pins $start]
  if {$last < 0} {
    return ""
  }
  for {set index 0} {$index < $last} {incr index} {
    set here [level_of [lindex $pins $index]]
    set before [level_of [lindex $pins [expr {$index + 1}]]]
    if {$here eq $before} continue
    set inner [expr {$here eq "top" ? [expr {$index + 1}] : $index}]
    set inst [expr {$here eq "top" ? $before : $here}]
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins $inner]]]]
    if {![regexp "^$inst/(\[A-Za-z_\]+)(\\\[\\d+\\\])?$" $net -> port]} {
      return ""
    }
    set direction [expr {$here eq "top" ? "out" : "in"}]
    return [list $inst $direction $port $start [lindex $pins 0]]
  }
  return ""
}

# TAP MOVES
# Each partition's tap gate gets its own delay plus the move, as an assigned delay on the gate's
# arcs. Every sink of the partition moves with it and no slew changes. The timer derates the
# assigned delay like any other, so a move reaches the checks with 5% OCV on it. The taps as
# built are timed first, with no assigned delay.
set gates [dict create]
foreach inst $partitions {
  set cell [get_cells [string map {u_lane u_tap_lane u_qr u_tap_qr} $inst].u_icg]
  set from {}
  set to {}
  foreach pin [get_pins -of_objects $cell] {
    switch -glob -- [get_full_name $pin] {
      */CLK { lappend from $pin }
      */GCLK { lappend to $pin }
    }
  }
  if {[llength $from] != 1 || [llength $to] != 1} {
    puts "FAIL $check_name: no tap gate for $inst"
    exit 1
  }
  set delays [dict create]
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach key {min_rise max_rise min_fall max_fall} {
      set value [get_property $edge delay_$key]
      if {![dict exists $delays $key] || $value > [dict get $delays $key]} {
        dict set delays $key $value
      }
    }
  }
  dict set gates $inst [list $from $to $delays]
}

proc move_taps {shift} {
  global gates
  dict for {inst gate} $gates {
    lassign $gate from to delays
    foreach key {min_rise max_rise min_fall max_fall} {
      lassign [split $key _] bound edge
      set_assigned_delay -cell -$edge -$bound -from $from -to $to [expr {[dict get $delays $key] + $shift}]
    }
  }
}

# One register clock pin of each partition shows the move
set probes [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set level [level_of [get_full_name $pin]]
  if {$level ne "top" && ![dict exists $probes $level]} {
    dict set probes $level $pin
  }
}
set base_arrivals [dict create]
dict for {inst pin} $probes {
  dict set base_arrivals $inst [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# SLACK ACROSS THE BOUNDARIES
# Worst path into every endpoint through any partition pin, sorted by partition, direction and
# interface. Every path goes to the list file of its check and move.
set shifts {0 -20 20}
set early_derate 0.95   ;# the SDC's
set late_derate 1.05
set checks [expr {$corner eq "SS" ? {min max} : {min}}]
set worst [dict create]
set failed 0
foreach shift $shifts {
  if {$shift != 0} {
    move_taps $shift
  }
  set moves {}
  dict for {inst pin} $probes {
    lassign [dict get $base_arrivals $inst] early late
    set moved_early [expr {[get_property $pin arrival_min_rise] - $early}]
    set moved_late [expr {[get_property $pin arrival_max_rise] - $late}]
    if {abs($moved_late - $late_derate * $shift) > 0.5 || abs($moved_early - $early_derate * $shift) > 0.5} {
      puts [format "FAIL %s: %s moved by %.1f / %.1f ps for a %d ps move" $check_name $inst $moved_early $moved_late $shift]
      exit 1
    }
    lappend moves [format "%s %+.1f / %+.1f" $inst $moved_early $moved_late]
  }
  puts [format "taps moved by %+d ps, sinks early / late: %s" $shift [join $moves ", "]]
  foreach check $checks {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $check -through $boundary -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL $check_name: no $kind path through a partition pin"
      exit 1
    }
    set move [format %+d $shift]
    if {$shift == 0} {
      set move built
    }
    set list [open $out/${kind}_${corner}_taps_$move.txt w]
    set port_paths 0
    puts $list "slack_ps partition direction port startpoint endpoint"
    foreach path $paths {
      set found [crossing $path]
      if {$found eq ""} {
        puts "FAIL $check_name: no boundary crossing found on the path to [get_full_name [$path pin]]"
        exit 1
      }
      lassign $found inst direction port start end
      # Scan ports reach the partitions' chains straight from the die edge, with no top register
      if {![string match */* $start] || ![string match */* $end]} {
        incr port_paths
        continue
      }
      set interface [interface_of $port]
      if {$interface eq ""} {
        puts "FAIL $check_name: port $port of $inst belongs to no interface"
        exit 1
      }
      set slack [expr {[$path slack] * 1e12}]
      puts $list [format "%.1f %s %s %s %s %s" $slack $inst $direction $port $start $end]
      set key [list $inst $direction $interface $kind $shift]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $start $end]
      }
      if {$shift == 0 && $slack < 0} {
        set failed 1
      }
    }
    close $list
    if {$shift == 0} {
      puts [format "%s: %d paths between registers, %d from or to a die port left out" $kind \
        [expr {[llength $paths] - $port_paths}] $port_paths]
    }
  }
}

# TABLE
# Worst slack of each partition, direction and interface at every move, and its change per ps of
# tap move from -20 to +20 ps
puts "port hold at $corner: worst slack per partition and interface, taps moved by -20, 0 and +20 ps"
puts [format "%-7s %-4s %-5s %-16s %8s %8s %8s %10s" partition dir check interface "-20" "0" "+20" "ps/ps"]
set rows [lsort -unique [lmap key [dict keys $worst] {lrange $key 0 3}]]
foreach index {3 2 1 0} {
  set rows [lsort -index $index $rows]
}
foreach row $rows {
  lassign $row inst direction interface kind
  set values {}
  foreach shift $shifts {
    set key [list {*}$row $shift]
    if {![dict exists $worst $key]} {
      puts "FAIL $check_name: no $kind path of $inst $interface at a $shift ps move"
      exit 1
    }
    lappend values [lindex [dict get $worst $key] 0]
  }
  lassign $values built low high
  puts [format "%-7s %-4s %-5s %-16s %8.1f %8.1f %8.1f %10.2f" $inst $direction $kind $interface $low $built $high \
    [expr {($high - $low) / 40.0}]]
}
puts "worst paths as built:"
foreach row $rows {
  lassign [dict get $worst [list {*}$row 0]] slack start end
  lassign $row inst direction interface kind
  puts [format "  %-7s %-4s %-5s %-16s %8.1f ps  %s -> %s" $inst $direction $kind $interface $slack $start $end]
}

# The built taps must meet every check, and hold must survive a move anywhere in the window
set hold_worst [tcl::mathfunc::min {*}[dict values [dict map {key value} $worst {
  expr {[lindex $key 3] eq "hold" ? [lindex $value 0] : [continue]}
}]]]
set built_worst [tcl::mathfunc::min {*}[dict values [dict map {key value} $worst {
  expr {[lindex $key 4] == 0 ? [lindex $value 0] : [continue]}
}]]]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s port hold at %s: worst %.1f ps as built, worst hold %.1f ps with a tap moved by 20 ps" \
  $verdict $corner $built_worst $hold_worst]
exit $failed
