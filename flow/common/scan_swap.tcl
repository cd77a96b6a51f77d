# Every DFFHQN flop becomes the SDFH of the same drive, with SE on scan_en and SI left open for
# the stitch after global placement. scan_replace crashes on this kit, so the swap is done in odb:
# the twin has two more pins, which swapMaster refuses.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped: $swapped"

# CLOCK GATES
# Gates inferred by synthesis come with SE tied low. They are put on scan_en, so that every
# register behind a gate takes the shift clock. A gate with SE on any other net is left alone.
set scan_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net ne "NULL"} {
    set tied 0
    foreach driver [$test_net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} continue
    $test_pin disconnect
  }
  $test_pin connect $scan_enable
  incr scan_gates
}
puts "clock gates on scan_en: $scan_gates"
