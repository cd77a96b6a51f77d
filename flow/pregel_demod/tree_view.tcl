# A partition's timing model written from its placed database has ideal clocks, so its clk arcs
# start at the clock pin, and the pin carries every clock sink's load. This copy moves the arcs
# by the common below-tap insertion, which the partition's own tree will add (clock to output
# later, setup earlier, hold later), and gives the pin the load of the tree's root.
lassign $argv source_lib insertion clock_load target_lib

set input [open $source_lib]
set output [open $target_lib w]
set related ""
set type ""
set table ""
set sign 0
set shifted 0
set pin ""
set loads 0

proc shift_numbers {text offset} {
  set result ""
  set rest $text
  while {[regexp -indices {[-+]?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $rest span]} {
    lassign $span first last
    append result [string range $rest 0 [expr {$first - 1}]]
    append result [format %.5f [expr {[string range $rest $first $last] + $offset}]]
    set rest [string range $rest [expr {$last + 1}] end]
  }
  return $result$rest
}

while {[gets $input line] >= 0} {
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set related ""
    set type ""
  }
  regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
  if {$pin eq "clk" && [regexp {^(\s*(rise_|fall_)?capacitance\s*:\s*)[-+0-9.eE]+(\s*;.*)$} $line -> head kind tail]} {
    set line $head$clock_load$tail
    incr loads
  }
  regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
  regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
  if {[regexp {^\s*(\w+)\s*\(} $line -> group] && ![regexp {^(values|index_\d)$} $group]} {
    set table $group
  }
  if {[regexp {time_unit\s*:\s*"?([^";]+)"?} $line -> unit] && $unit ne "1ps"} {
    error "$source_lib counts time in $unit, not 1ps"
  }

  # Offset of this table, in ps
  set sign 0
  if {$related eq "clk"} {
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} { set sign 1 }
    if {$type eq "setup_rising" && $table in {rise_constraint fall_constraint}} { set sign -1 }
    if {$type eq "hold_rising" && $table in {rise_constraint fall_constraint}} { set sign 1 }
  }

  # Values may run over several lines up to their closing parenthesis
  if {$sign != 0 && [regexp {^(\s*values\s*\()(.*)$} $line -> head body]} {
    while {![string match "*)*" $body] && [gets $input more] >= 0} {
      append body "\n$more"
    }
    set line $head[shift_numbers $body [expr {$sign * $insertion}]]
    incr shifted
  }
  puts $output $line
}
close $input
close $output

if {$shifted == 0} { error "no clk arc found in $source_lib" }
if {$loads == 0} { error "no capacitance on the clk pin in $source_lib" }
puts [format "%s: %d clk tables moved by %.1f ps, clk pin load %s fF" $target_lib $shifted $insertion $clock_load]
