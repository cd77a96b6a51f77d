source [file dirname [info script]]/settings.tcl
set script_dir [file dirname [info script]]
set out_dir $::env(OUT_DIR)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lef $::env(PARTITION_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design pregel_demod
source $script_dir/geometry.tcl

# SCAN FLOPS
set block [ord::get_db_block]
source flow/common/scan_swap.tcl

puts [format "die %.3f x %.3f um, ratio %.3f, spine %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine_width]

# DIE AND ROWS
# The rows stop one row short of the north and south edges, so that the outer rails keep
# their vias inside the die
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS AND MACROS
source $script_dir/macros.tcl

# PORTS
source $script_dir/pins.tcl

# ROWS AND TAPS
# The top taps with the partitions' LVT tap cell. Sign-off's well check takes as taps only the
# tap masters that the top itself places, so with another master here the partitions' taps go
# unseen and each of their n-well rows is reported as untied.
# One site of halo beside the blocks keeps the end caps off their edges
set tap_cell TAPCELL_ASAP7_75t_L
cut_rows -endcap_master $tap_cell -halo_width_x 0.54 -halo_width_y 0.54
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 0.54 -halo_width_y 0.54

# CLOCK TRACKS
source $script_dir/htree_tracks.tcl

write_db $out_dir/2_floorplan.odb
