# Module, its RTL, outline in um, pin plan as {pattern edge from to} in um along the edge
# (first match wins), output folder
lassign $argv module rtl_file width height plan out_dir


# PORTS
set ports {}
set buses {}
set source [open $rtl_file]
set text [read $source]
close $source
set start [string first "module $module" $text]
set end [string first ");" $text $start]
if {$start < 0 || $end < 0} { error "no header for $module in $rtl_file" }
set header [string range $text $start $end]
regsub {#\s*\([^)]*\)} $header "" header
set header [string range $header [expr {[string first "(" $header] + 1}] end-1]
foreach line [split $header "\n"] {
  set line [string trim [regsub {//.*} $line ""]]
  if {$line eq ""} continue
  if {![regexp {^(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+),?$} $line -> direction range msb lsb name]} {
    error "port line not understood: $line"
  }
  if {$range eq ""} {
    lappend ports [list $name $direction]
  } else {
    dict set buses $name [list $msb $lsb]
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
}

# PIN PLAN
# Horizontal edges take pins on M5 and vertical edges on M4, one pin every fourth track
set track {M4 {0.048 0.012} M5 {0.048 0.012}}
set groups {}
foreach port $ports {
  lassign $port name direction
  set placed 0
  foreach entry $plan {
    lassign $entry pattern edge from to
    if {[string match $pattern $name]} {
      dict lappend groups [list $edge $from $to] $name
      set placed 1
      break
    }
  }
  if {!$placed} { error "no pin plan entry for $name" }
}

set pin_shapes {}
dict for {span names} $groups {
  lassign $span edge from to
  set layer [expr {$edge in {east west} ? "M4" : "M5"}]
  lassign [dict get $track $layer] pitch offset
  set count [llength $names]
  set slots [expr {int(($to - $from) / $pitch)}]
  set step [expr {max(1, $slots / max(1, $count))}]
  if {$count > $slots} { error "$count pins do not fit between $from and $to on the $edge edge" }
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set index 0
  foreach name $names {
    set centre [expr {$offset + ($first + $index * $step) * $pitch}]
    set low [format %.3f [expr {$centre - 0.012}]]
    set high [format %.3f [expr {$centre + 0.012}]]
    set inner_east [format %.3f [expr {$width - 0.2}]]
    set inner_north [format %.3f [expr {$height - 0.2}]]
    switch $edge {
      east  { set rect [list $inner_east $low $width $high] }
      west  { set rect [list 0 $low 0.2 $high] }
      north { set rect [list $low $inner_north $high $height] }
      south { set rect [list $low 0 $high 0.2] }
    }
    dict set pin_shapes $name [list $layer $rect]
    incr index
  }
}

# SUPPLY STRAPS
# M5 straps as in the partition's own grid: 0.12 um wide, pitch 2.976 um, VSS 0.192 um right of VDD
set straps {VDD {} VSS {}}
for {set step 0} {1.5 + $step * 2.976 + 0.312 < $width} {incr step} {
  set x [expr {1.5 + $step * 2.976}]
  dict lappend straps VDD [list [format %.3f $x] [format %.3f [expr {$x + 0.12}]]]
  dict lappend straps VSS [list [format %.3f [expr {$x + 0.192}]] [format %.3f [expr {$x + 0.312}]]]
}

# LEF
file mkdir $out_dir
set lef [open $out_dir/$module.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $module\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $module 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
foreach port $ports {
  lassign $port name direction
  lassign [dict get $pin_shapes $name] layer rect
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
  puts $lef "    PORT\n      LAYER $layer ;\n        RECT $rect ;\n    END\n  END $name"
}
foreach supply {VDD VSS} use {POWER GROUND} {
  puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  foreach strap [dict get $straps $supply] {
    puts $lef "        RECT [lindex $strap 0] 0 [lindex $strap 1] $height ;"
  }
  puts $lef "    END\n  END $supply"
}

# M1 to M4 are blocked but for a 0.3 um strip at the pin edges, M5 between the straps
set top [format %.3f [expr {$height - 0.3}]]
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0.3 0.3 [format %.3f [expr {$width - 0.3}]] $top ;"
}
puts $lef "    LAYER M5 ;"
set left 0.000
foreach vdd [dict get $straps VDD] {
  set right [format %.3f [expr {[lindex $vdd 0] - 0.05}]]
  if {$right > $left} { puts $lef "      RECT $left 0.3 $right $top ;" }
  set left [format %.3f [expr {[lindex $vdd 0] + 0.362}]]
}
puts $lef "      RECT $left 0.3 $width $top ;"
puts $lef "  END\nEND $module\n\nEND LIBRARY"
close $lef

# LIBERTY
# Budget model: inputs are due 35% of the period before the port register's clock edge and
# outputs are valid 35% after it. Two views are written. The plain one puts that edge at the
# clock pin, for the stages before the top's tree, whose own registers sit at an ideal clock.
# The _tree view puts it the common below-tap insertion after the pin, as the partition flow
# builds its tree to the same target as the top, for the stages with the tree built. The
# _tree_fast view scales that insertion to the fast corner.
source [file dirname [info script]]/backend_settings.tcl
set period 941.0

proc pin_group {lib name direction} {
  global setup hold clock_to_output
  puts $lib "    pin (\"$name\") \{\n      direction : $direction ;"
  if {$name eq "clk"} {
    puts $lib "      clock : true ;\n      capacitance : 2.0 ;\n    \}"
    return
  }
  if {$direction eq "input"} {
    puts $lib "      capacitance : 1.0 ;"
    foreach type {setup_rising hold_rising} value [list $setup $hold] {
      puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
      puts $lib "        rise_constraint (scalar) \{ values (\"$value\") ; \}"
      puts $lib "        fall_constraint (scalar) \{ values (\"$value\") ; \}\n      \}"
    }
  } else {
    puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
    puts $lib "        cell_rise (scalar) \{ values (\"$clock_to_output\") ; \}"
    puts $lib "        cell_fall (scalar) \{ values (\"$clock_to_output\") ; \}"
    puts $lib "        rise_transition (scalar) \{ values (\"20\") ; \}"
    puts $lib "        fall_transition (scalar) \{ values (\"20\") ; \}\n      \}"
  }
  puts $lib "    \}"
}

foreach {suffix insertion} [list "" 0.0 _tree $below_tap_target _tree_fast [expr {$fast_insertion_ratio * $below_tap_target}]] {
  set setup [format %.1f [expr {0.35 * $period - $insertion}]]
  set hold [format %.1f [expr {20.0 + $insertion}]]
  set clock_to_output [format %.1f [expr {0.35 * $period + $insertion}]]

  set lib [open $out_dir/$module$suffix.lib w]
  puts $lib "library (${module}_budget) {
    delay_model : table_lookup ;
    time_unit : \"1ps\" ;
    voltage_unit : \"1V\" ;
    current_unit : \"1mA\" ;
    pulling_resistance_unit : \"1kohm\" ;
    leakage_power_unit : \"1nW\" ;
    capacitive_load_unit (1, ff) ;
    nom_process : 1 ;
    nom_voltage : 0.63 ;
    nom_temperature : 100 ;
    operating_conditions (SS) { process : 1 ; voltage : 0.63 ; temperature : 100 ; }
    default_operating_conditions : SS ;
    bus_naming_style : \"%s\[%d\]\" ;"
  dict for {bus range} $buses {
    lassign $range msb lsb
    puts $lib "  type (${bus}_type) \{ base_type : array ; data_type : bit ; bit_width : [expr {$msb - $lsb + 1}] ; bit_from : $msb ; bit_to : $lsb ; downto : true ; \}"
  }
  puts $lib "  cell ($module) {
      area : [expr {$width * $height}] ;
      interface_timing : true ;"
  # Bus members go inside their bus group, as the tools write them
  set open_bus ""
  foreach port $ports {
    lassign $port name direction
    set bus [regsub {\[\d+\]$} $name ""]
    if {$bus ne $open_bus && $open_bus ne ""} {
      puts $lib "    \}"
      set open_bus ""
    }
    if {[dict exists $buses $bus] && $bus ne $open_bus} {
      puts $lib "    bus (\"$bus\") \{\n      bus_type : ${bus}_type ;\n      direction : $direction ;"
      set open_bus $bus
    }
    pin_group $lib $name $direction
  }
  if {$open_bus ne ""} {
    puts $lib "    \}"
  }
  puts $lib "  }\n}"
  close $lib
}

