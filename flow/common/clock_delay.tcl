# Adds delay buffers between the clock pin and the tree's root until the mean sink insertion at
# SS is within half a buffer of the target. Returns the number added.
proc add_clock_delay {step} {
  global block clock_delay_buffer clock_insertion_target
  set clock_port [$block findBTerm clk]
  set pin_box [$clock_port getBBox]
  set root_x [ord::dbu_to_microns [$pin_box xMin]]
  set root_y [expr {[ord::dbu_to_microns [$pin_box yMin]] + 3.0}]
  set insertion [clock_insertion]
  set added 0
  while {$clock_insertion_target - [dict get $insertion slow_mean] > $step / 2} {
    set before [dict get $insertion slow_mean]
    insert_buffer -buffer_cell $clock_delay_buffer -net [[$clock_port getNet] getName] \
      -location [list $root_x $root_y] -buffer_name clock_delay_eco \
      -net_name clock_delay_eco_net

    # insert_buffer appends a number to the names it is given, so the new buffer is found as the
    # only load of the clock port's net
    set loads [[$clock_port getNet] getITerms]
    if {[llength $loads] != 1} {
      error "the clock port drives [llength $loads] pins after insert_buffer"
    }
    foreach buffer_pin [[[lindex $loads 0] getInst] getITerms] {
      if {[$buffer_pin isOutputSignal]} {
        [$buffer_pin getNet] setSigType CLOCK
      }
    }
    incr added
    set insertion [clock_insertion]
    set step [expr {[dict get $insertion slow_mean] - $before}]
    puts [format "delay buffer %d: mean %.1f ps, step %.1f ps" $added [dict get $insertion slow_mean] $step]
    if {$added >= 10 || $step <= 0} {
      error "the clock tree does not reach the insertion target"
    }
  }
  return $added
}
