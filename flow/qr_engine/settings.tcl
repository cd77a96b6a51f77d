# DESIGN
set top qr_engine
set macros_used 0
set threads 4

# SYNTHESIS
set abc_delay 700

# FLOORPLAN
# Placed cell area over the synthesized area, 7,168 over 6,465 um2 in run qr_engine_place_3
set area_growth 1.11
set target_utilization 0.58
# Core of the frozen outline (Specification chapter, RTL freeze)
set frozen_core {109.728 112.320}
set die_margin 2.16
set aspect_ratio 1.0
set max_channel 12.0
set min_logic_gap 24.0
set macro_halo_x 2.0

# PINS
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_pitch 0.192

# SCAN
set chain_count 4
set sync_first_stage {(^|[./])meta(\[[0-9]+\])?_reg$}

# PLACEMENT
set place_timing_driven 1
set place_density 0.65
set setup_margin 0
set max_fanout 24
set repair_tns 5
set repair_passes 5
set repair_reach 450

# FLOORPLAN TARGETS
# Held by scripts/check_floorplan.tcl against the placed database
set utilization_tolerance 0.02
set macro_orientation {}
set pin_sides {est_* west fq_* east * south}
