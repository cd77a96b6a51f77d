# Reads back the hand-off views of one level at one corner, in a session of their own.
# Usage: VIEW_LEVEL=pregel_demod VIEW_CORNER=ss openroad -no_init -exit scripts/check_views.tcl
# VIEW_DIR (default build/views/LEVEL) and CHECK_OUT (default build/LEVEL/reports) may point elsewhere.
source flow/common/platform.tcl
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views/$level"}]
set check_out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/$level/reports"}]
file mkdir $check_out

proc fail {name detail} {
  puts "FAIL $name: $detail"
  exit 1
}
proc view_file {name} {
  global views
  set path $views/$name
  if {![file isfile $path] || [file size $path] == 0} {
    fail "views $name" "$path is missing or empty"
  }
  return $path
}

# ABSTRACT
# Read with the kit's technology LEF. Supply pins are told apart by their use.
read_lef $tech_lef
read_lef [view_file $level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "views $level.lef" "no macro $level"
}
set width [$master getWidth]
set height [$master getHeight]
set top_layer ""
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > 0 && ($top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel])} {
    set top_layer $layer
  }
}
if {$top_layer eq ""} {
  fail "views $level.lef" "no blockage on a routing layer"
}

# Signal pins lie on the outline, and supply pins reach the highest layer that the level blocks
set lef_signal {}
set lef_supply {}
foreach mterm [$master getMTerms] {
  set on_edge 0
  set on_top 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
      if {[$box getTechLayer] eq $top_layer} {
        set on_top 1
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supply [$mterm getName]
    if {!$on_top} {
      fail "views $level.lef" "supply pin [$mterm getName] has no shape on [$top_layer getName]"
    }
  } else {
    lappend lef_signal [$mterm getName]
    if {!$on_edge} {
      fail "views $level.lef" "pin [$mterm getName] is not on the outline"
    }
  }
}
if {[llength $lef_supply] < 2} {
  fail "views $level.lef" "supply pins [lsort $lef_supply]"
}

# NETLIST PORTS
# Only the module's declarations are read, up to the first wire or instance
set netlist [open [view_file $level.v]]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction bus msb lsb name]} {
    if {$bus eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $netlist
if {[lsort $ports] ne [lsort $lef_signal]} {
  fail "views $level.v" "[llength $ports] ports, [llength $lef_signal] LEF signal pins, names differ"
}

# TIMING MODEL
read_liberty [view_file ${level}_$corner.lib]
set cell [get_lib_cells ${level}_$corner/$level]
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    lappend lib_pins [get_name $pin]
  }
}
if {[lsort $lib_pins] ne [lsort [concat $lef_signal $lef_supply]]} {
  fail "views ${level}_$corner.lib" "[llength $lib_pins] pins against [llength $lef_signal] + [llength $lef_supply] in the LEF, names differ"
}

# CLOCK TO OUTPUT
# The first output in name order that a clk register drives, at a 4 fF load. The clock is
# propagated, because with an ideal clock the timer leaves out the model's clock tree path.
set outputs {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set role] eq "Reg Clk to Q" && [[$arc_set from] name] eq "clk"} {
    lappend outputs [[$arc_set to] name]
  }
}
if {![llength $outputs]} {
  fail "views ${level}_$corner.lib" "no clk to output arc"
}
set output [lindex [lsort $outputs] 0]
set wrapper [file tempfile wrapper_path .v]
puts $wrapper "module view_check (clock, out);\n  input clock;\n  output out;\n  $level u_view (.clk(clock), .$output\(out));\nendmodule"
close $wrapper
read_verilog $wrapper_path
file delete $wrapper_path
link_design view_check
create_clock -name clk -period 1000 [get_ports clock]
set_propagated_clock [get_clocks clk]
set_load 4 [get_ports out]
set_output_delay 0 -clock clk [get_ports out]
report_checks -to [get_ports out]
set clock_to_output [get_property [get_pins u_view/$output] arrival_max_rise]

# The models of one level must slow from FF to SS, or a corner took another's library
set figures [open $check_out/7_views_check_$corner.txt w]
puts $figures "clock_to_output_ps $clock_to_output"
close $figures
if {$corner eq "ff"} {
  set slower {}
  foreach other {tt ss} {
    set file [open $check_out/7_views_check_$other.txt]
    regexp {clock_to_output_ps (\S+)} [read $file] -> other_figure
    close $file
    lappend slower [format "%.1f ps at %s" $other_figure [string toupper $other]]
    if {$other_figure <= $clock_to_output} {
      fail "views ${level}_ff.lib" "clk to $output $clock_to_output ps, not faster than $other_figure ps at [string toupper $other]"
    }
  }
}

# PARASITICS
set spef [view_file ${level}_$corner.spef]
set file [open $spef]
set header [read $file 200]
close $file
if {![regexp {^\*SPEF} $header] || ![regexp "\\*DESIGN \"$level\"" $header]} {
  fail "views ${level}_$corner.spef" "no SPEF header for $level"
}

# LAYOUT AND CONSTRAINTS
# The GDS must open with a HEADER record and close with ENDLIB
set gds [open [view_file $level.gds] rb]
set head [read $gds 4]
seek $gds -4 end
set tail [read $gds 4]
close $gds
if {$head ne "\x00\x06\x00\x02" || $tail ne "\x00\x04\x04\x00"} {
  fail "views $level.gds" "no GDS header or no ENDLIB at the end"
}
foreach mode {func shift} {
  set file [open [view_file ${level}_$mode.sdc]]
  set text [read $file]
  close $file
  if {![regexp -line {^create_clock -name clk } $text] || [regexp -line {^set_driving_cell } $text]} {
    fail "views ${level}_$mode.sdc" "no clk or a driving cell left"
  }
}

puts [format "PASS views %s %s: %d signal pins on the outline and %d supply pins on %s in LEF, Liberty and netlist, clk to %s rise %.1f ps%s" \
  $level [string toupper $corner] [llength $lef_signal] [llength $lef_supply] [$top_layer getName] $output $clock_to_output \
  [expr {$corner eq "ff" ? " (against [join $slower {, }])" : ""}]]
