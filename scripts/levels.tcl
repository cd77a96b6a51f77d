# Final databases of the three levels, read side by side
set levels {pregel_demod detector_lane qr_engine}
set blocks [dict create]
foreach level $levels variable {OWN_TOP_DB OWN_LANE_DB OWN_QR_DB} {
  set path $::env($variable)
  if {![file readable $path]} {
    puts "FAIL $check_name: missing $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "FAIL $check_name: $path not read: $message"
    exit 1
  }
  dict set blocks $level [[$db getChip] getBlock]
}

# Copies of each partition in the top
set copies [dict create pregel_demod 1 detector_lane 0 qr_engine 0]
foreach inst [[dict get $blocks pregel_demod] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $copies $master]} {
    dict incr copies $master
  }
}
foreach level {detector_lane qr_engine} {
  if {![dict get $copies $level]} {
    puts "FAIL $check_name: the top holds no $level"
    exit 1
  }
}

# Standard cells as the placement check counts them: no macro, tap, filler or decap
proc is_logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}
    && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

proc area_um2 {block master} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
