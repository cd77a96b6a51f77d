# DESIGN
set top detector_lane
set macros_used 1
set threads 12

# SYNTHESIS
set abc_delay 700
# Registers that share an enable are clock gated. A gate takes about the area of a flop or of
# three hold muxes, so an enable of fewer than 8 registers keeps its muxes. The lane then has 90
# gates (run signoff_clean_build_5), and the tree builder has few gated branches to balance.
# The gate is LVT, as are the flops and the clock buffers.
set clock_gating 1
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 8

# FLOORPLAN
# Placed cell area over the synthesized area, 17,325 over 15,568 um2 in run detector_lane_place_1
set area_growth 1.11
set target_utilization 0.54
# Core of the frozen outline (Specification chapter, RTL freeze). The mended RTL derives a core
# 0.864 um wider, which broke the outline's goal in run signoff_clean_build_5.
set frozen_core {178.848 198.720}
set die_margin 2.16
set macro_columns 4
set pin_channel 10.0
set band_height 30.24
set max_channel 12.0
set min_logic_gap 24.0
# Rows are cut over the whole pin channel beside each macro, so that it holds only routing.
# Cells placed there had their nets cross the macro rows on M2 and M4, which the macros block,
# and the global route overflowed. Placement blockages did not serve: the global placer put
# cells in them and the detailed placer could not move 409 of them out.
set macro_halo_x 10.1

# PINS
# Edge, layer and pitch of each port group, in order along the edge
set pin_edge east
set pin_layer M4
set pin_pitch 0.192

# SCAN
set chain_count 4
set sync_first_stage {(^|[./])meta(\[[0-9]+\])?_reg$}

# PLACEMENT
# Timing-driven placement is left out here, because its virtual repair of the lane took over
# 13 minutes, which CI cannot spend
set place_timing_driven 0
set place_density 0.60
# The column logic gathers at each column's pin edge in the band, where both banks' nets turn
# and the band's traffic passes east, and the route overflowed there on M2 and M4. Routability-
# driven placement spreads those cells and takes about 50 s more.
set place_routability_driven 1
set setup_margin 0
set max_fanout 24
# Repair takes 10% of the failing endpoints in up to 10 passes, which took the gated lane from
# -358 to -244 ps for about a minute more than 2% in 3 passes
set repair_tns 10
set repair_passes 10
# Repair runs up to 900 ps away, because the gated netlist starts at -783 ps
set repair_reach 900
# scan_en is built as a tree by location before the fanout repair
set scan_enable_tree 1

# GLOBAL ROUTE
set groute_iterations 10

# FLOORPLAN TARGETS
# Held by scripts/check_floorplan.tcl against the placed database
set utilization_tolerance 0.02
set macro_orientation {MY R180}
set pin_sides {* east}
