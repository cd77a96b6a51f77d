# Static drop of the top from the chip's contact points, with the partitions drawing their own
# sign-off power along their supply straps
source flow/pregel_demod/settings.tcl
set out $::env(IR_OUT)
file mkdir $out

proc fail {message} {
  puts "FAIL ir: $message"
  exit 1
}

foreach file [list $::env(IR_DB) $::env(IR_SPEF) $::env(IR_ACTIVITY) $::env(IR_SOURCES)] {
  if {![file exists $file]} { fail "missing $file" }
}

# DESIGN AT TT
source $platform_dir/liberty_suppressions.tcl
read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach file [concat [corner_libs TT] $sram_lib] {
  read_liberty $file
}
foreach level $partitions {
  set lib build/views/$level/${level}_tt.lib
  if {![file exists $lib]} { fail "missing $lib" }
  read_liberty $lib
}
read_sdc constraints/pregel_demod.sdc
read_spef $::env(IR_SPEF)
source $::env(IR_ACTIVITY)

# LAYER RESISTANCE
# Sheet resistance from the platform's wire resistance at each layer's default width, and the
# platform's cut resistance
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+)" $rc_text -> per_um]} {
    fail "no resistance of $layer in setRC.tcl"
  }
  set tech_layer [$tech findLayer $layer]
  $tech_layer setResistance [expr {$per_um * 1e3 * [$tech_layer getWidth] / double($dbu)}]
}
foreach via {V1 V2 V3 V4 V5 V6} {
  if {![regexp -line "^set_layer_rc -via $via -resistance (\\S+)" $rc_text -> per_cut]} {
    fail "no resistance of $via in setRC.tcl"
  }
  [$tech findLayer $via] setResistance [expr {$per_cut * 1e3}]
}

# LOADS
# The SRAMs draw the specification's 2.4 mW, each partition its own sign-off run's power, the top's
# cells what the workload's activity gives them
foreach inst [get_cells -filter "ref_name == $sram_master"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 2.4e-3
}
foreach level $partitions {
  set report build/signoff/$level/report.json
  if {![file exists $report]} { fail "missing $report" }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {"power_mw": ([0-9.eE+-]+)} $text -> power_mw]} { fail "no power_mw in $report" }
  foreach inst [get_cells -filter "ref_name == $level"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$power_mw * 1e-3}]
  }
  puts [format "%s: %.1f mW an instance" $level $power_mw]
}

# PARTITION SUPPLY PINS
# The solver ties an instance's current to the middle of each of its supply pin shapes. A
# partition's pins are M5 straps over its whole height, fed by its own rails all along, so each
# strap is cut into pieces at the top's M6 pitch, and the current enters where it is drawn.
set piece [expr {round(5.4 * $dbu)}]
foreach level $partitions {
  foreach mterm [[[ord::get_db] findMaster $level] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      set pieces [odb::dbMPin_create $mterm]
      foreach box [$mpin getGeometry] {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $piece} {
          odb::dbBox_create $pieces [$box getTechLayer] [$box xMin] $y [$box xMax] \
            [expr {min($y + $piece, [$box yMax])}]
        }
      }
    }
  }
}

# CONTACT POINTS
# The nets' block pins give way to one pin made of the contact points, where the solver feeds
# the net
set sources_file [open $::env(IR_SOURCES)]
set contacts [dict create VDD {} VSS {}]
set current ""
while {[gets $sources_file line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[$} $line -> current]} continue
  if {[regexp {^\s*\["M7", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
    if {![dict exists $contacts $current]} { fail "contact point outside a net's list: $line" }
    dict lappend contacts $current $x $y
  } elseif {![regexp {^(#.*|\[power\]|\]|)$} $line]} {
    fail "unparsed line in $::env(IR_SOURCES): $line"
  }
}
close $sources_file
foreach name {VDD VSS} {
  set points [dict get $contacts $name]
  if {![llength $points]} { fail "no contact point of $name in $::env(IR_SOURCES)" }
  set net [$block findNet $name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.25 * $dbu)}]
  foreach {x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer M7] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? 0.7 : 0.0}]
  puts "$name: [expr {[llength $points] / 2}] contact points"
}

# DROP
# The worst pin of each net, and the worst pin of each partition instance
set limit 1.2                       ;# percent of the supply
set failed 0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $out/$name.csv -enable_em -em_outfile $out/${name}_current.csv
  set nominal [expr {$name eq "VDD" ? 0.7 : 0.0}]
  set file [open $out/$name.csv]
  gets $file header
  set worst 0.0
  set worst_row ""
  set rows 0
  set instances [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { fail "unparsed line in $out/$name.csv: $line" }
    lassign $fields inst terminal layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    incr rows
    if {$drop > $worst} {
      set worst $drop
      set worst_row "$inst at ($x, $y)"
    }
    if {[regexp {^u_(lane[0-3]|qr)$} $inst]} {
      dict set instances $inst [expr {max([expr {[dict exists $instances $inst] ? [dict get $instances $inst] : 0.0}], $drop)}]
    }
  }
  close $file
  if {!$rows} { fail "no pin in $out/$name.csv" }
  dict for {inst drop} $instances {
    puts [format "%s %s: %.2f mV, %.2f%%" $name $inst [expr {1e3 * $drop}] [expr {100 * $drop / 0.7}]]
  }
  set percent [expr {100 * $worst / 0.7}]
  puts [format "%s worst: %.2f mV, %.2f%% of 0.7 V, %s" $name [expr {1e3 * $worst}] $percent $worst_row]
  if {$percent > $limit} {
    set failed 1
  }
}
if {$failed} {
  puts "FAIL ir: the top's drop is over ${limit}%"
  exit 1
}
puts "PASS ir: the top's drop is within ${limit}% on both nets"
