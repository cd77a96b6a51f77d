source flow/common/open.tcl

read_verilog $out/1_synth.v
link_design $top
set block [ord::get_db_block]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $area_growth + $macro_area) / $target_utilization}]

# OUTLINE
# A level whose outline was fixed at RTL freeze keeps it, and the size derived from the netlist is
# only reported beside it
source flow/$level/outline.tcl
if {[info exists frozen_core]} {
  puts [format "floorplan: core %.3f x %.3f um derived, %.3f x %.3f um frozen" $core_width $core_height \
    {*}$frozen_core]
  lassign $frozen_core core_width core_height
}
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_margin + $core_width}]
set core_y1 [expr {$die_margin + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin}]
set die_y1 [expr {$core_y1 + $die_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS AND PINS
source flow/$level/floorplan.tcl

# TAPS
# The taps' halo also cuts the rows beside every macro, so no cell is placed within it
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y 2

# SCAN FLOPS
source flow/common/scan_swap.tcl

# REPORT
set report [open $out/reports/2_floorplan.txt w]
puts $report [format "synthesized cell area %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_x1 $die_y1]
puts $report "scan flops swapped $swapped"
close $report
report_design_area

write_db $out/2_floorplan.odb
