# Registers without a timed data input in one sign-off mode. In shift the list must hold no register
# that the functional mode's list, written by a run before it, leaves out.
source flow/common/platform.tcl
set level $::env(FLOW_LEVEL)
set mode $::env(MODE)
source flow/$level/settings.tcl

proc fail {message} {
  puts "FAIL mode timing: $message"
  exit 1
}

set mode_sdc [dict get [list func constraints/$level.sdc shift constraints/${level}_shift.sdc] $mode]
foreach file [list $::env(MODE_DB) $mode_sdc constraints/signoff_$mode.sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
read_db $::env(MODE_DB)
foreach lib [corner_libs SS $vt_list] {
  read_liberty $lib
}
if {$macros_used} {
  read_liberty $sram_lib
}
read_sdc $mode_sdc
read_sdc constraints/signoff_$mode.sdc

# A register is timed when a data input has a finite setup slack
set registers [all_registers -edge_triggered]
if {![llength $registers]} {
  fail "no register found"
}
set untimed {}
foreach register $registers {
  set timed 0
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      set timed 1
      break
    }
  }
  if {!$timed} {
    lappend untimed [get_full_name $register]
  }
}
puts [format "%s: %d of %d registers without a timed data input" $mode [llength $untimed] [llength $registers]]
set file [open $::env(MODE_OUT) w]
puts $file [join $untimed "\n"]
close $file

if {$mode eq "shift"} {
  if {![file readable $::env(FUNC_LIST)]} {
    fail "missing the functional list $::env(FUNC_LIST)"
  }
  set file [open $::env(FUNC_LIST)]
  set func [split [string trim [read $file]] "\n"]
  close $file
  set missing [lmap name $untimed {expr {$name in $func ? [continue] : $name}}]
  if {[llength $missing]} {
    fail "[llength $missing] registers timed in func are not timed in shift, such as [lindex $missing 0]"
  }
  puts "PASS mode timing: every register timed in func is timed in shift"
}
