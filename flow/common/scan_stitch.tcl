# Chains are stitched by location once the flops are placed. The flops are taken in a serpentine
# through horizontal stripes and cut into chains of equal length. SDFH has only QN, so every link
# inverts.
set stripe_height 5.4

# A level with two clocks lists its chain groups as {clock port, first chain, chain count}, so
# that no chain mixes clocks. Without the list every scan flop goes on chains 0 to chain_count - 1.
if {![info exists scan_groups]} {
  set scan_groups [list [list {} 0 $chain_count]]
}

# Scan flops clocked from a port, through buffers and clock gates
proc clock_sinks {block port} {
  set sinks {}
  set visited {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $inst }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
      }
    }
  }
  return $sinks
}

# A bit of a bus port, named as a bus or, from a netlist of escaped bit names, with its brackets escaped
proc bus_bit {block base index} {
  set bterm [$block findBTerm "$base\[$index\]"]
  if {$bterm eq "NULL"} { set bterm [$block findBTerm "$base\\\[$index\\\]"] }
  if {$bterm eq "NULL"} { error "scan stitch: no port $base\[$index\]" }
  return $bterm
}

# Flops are taken clock net by clock net, each net's flops in a serpentine and the nets in the order
# of their first flop, so that a chain changes clock gate once per gate. Stitched by location
# alone, the lane's links crossed between its 94 gates everywhere, and the skew between gated
# branches took 3,555 hold buffers on SI pins.
proc serpentine {flops stripe_height} {
  set by_net [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set stripe [expr {int([ord::dbu_to_microns $y] / $stripe_height)}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    dict lappend by_net [[$inst findITerm CLK] getNet] [list $stripe $along $inst]
  }
  set groups {}
  dict for {net entries} $by_net {
    set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
    lappend groups [list [lindex $entries 0 0] [lindex $entries 0 1] $entries]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
    lappend ordered {*}[lindex $group 2]
  }
  return $ordered
}

set all_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend all_flops $inst }
}
set flop_count [llength $all_flops]

# Removes the constant drivers left behind on an output port's old net
proc drop_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dead_net $input
    }
  }
}

set chain_report {}
set stitched 0
foreach group $scan_groups {
  lassign $group clock_port first_chain group_chains
  if {$clock_port eq ""} {
    set flops [serpentine $all_flops $stripe_height]
  } else {
    set flops [serpentine [clock_sinks $block $clock_port] $stripe_height]
  }
  set group_count [llength $flops]
  incr stitched $group_count

  for {set index 0} {$index < $group_chains} {incr index} {
    set chain [expr {$first_chain + $index}]
    set first [expr {round($index * double($group_count) / $group_chains)}]
    set last [expr {round(($index + 1) * double($group_count) / $group_chains) - 1}]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 2]
    }

    # A chain must not end on the first stage of a synchronizer, which samples an unrelated edge
    while {[regexp $sync_first_stage [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    # scan_in to the first SI
    set scan_input [bus_bit $block scan_in $chain]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_input getName]]
      $scan_input connect $net
    }
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # the last QN to scan_out
    set scan_output [bus_bit $block scan_out $chain]
    set old_net [$scan_output getNet]
    $scan_output disconnect
    drop_dead_net $old_net
    $scan_output connect $net
    lappend chain_report [list $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
if {$stitched != $flop_count} {
  error "scan stitch: [expr {$flop_count - $stitched}] of $flop_count scan flops on no chain group"
}

set file [open $out/reports/4_scan_chains.txt w]
foreach line $chain_report {
  puts $file [join $line "  "]
}
close $file
puts "scan chains: [llength $chain_report] over $flop_count flops"
