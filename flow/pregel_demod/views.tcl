source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set views $::env(VIEW_OUT)
set view_corner $::env(VIEW_CORNER)
file mkdir $views

source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/6_final.odb

# ABSTRACT
# Every layer that the top uses is blocked whole, so the chip routes over it on M8 and M9 only.
# The M7 straps of the grid are the supply pins.
if {$view_corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/pregel_demod.lef
  exit
}

# TIMING LIBRARIES
# One corner a session, since with several corners loaded the fast model takes the slow
# clock-to-output. The partitions' own views are read at the same corner.
foreach file [concat [corner_libs [string toupper $view_corner]] $sram_lib] {
  read_liberty $file
}
foreach partition $partitions {
  read_liberty build/views/$partition/${partition}_$view_corner.lib
}

# PARASITICS AND CONSTRAINTS
# The kit has one set of extraction rules, so every corner reads the same SPEF
source $platform_dir/setRC.tcl
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# TIMING MODEL
write_timing_model -library_name pregel_demod_$view_corner -cell_name pregel_demod $views/pregel_demod_$view_corner.lib
