# CLOCK TREE
# H-tree cells by level: the root at the clk pin, the centre buffer, and the branch buffers that
# each drive two taps
set htree_cells {BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set htree_ndr_layers M6:M7
set centre_branch_length 58.0    ;# um, centre buffer to the middle branch buffer

# Insertion below a tap at SS, from the tap cell's output to the sinks. The partitions build to
# the same figure below their clock pins, so every sink of every tree lies near one target.
set below_tap_target 300.0
set pad_cell BUFx4_ASAP7_75t_R

# Insertion at FF over that at SS, at the top's tap in run pregel_demod_cts_1, for the interim
# partition views at the fast corner
set fast_insertion_ratio 0.55

# The top's sinks spread over the whole die. The builder's own clustering with buffers kept off
# the partitions and a repeater every 100 um gave the shallowest packet tree that kept its bulk
# together (run pregel_demod_cts_1): 421 ps below the tap, against 468 ps with the builder's
# spacing and 370 ps, but spread over 190 ps, with clusters of 30 sinks within 80 um.
set top_tree_args {-buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  -obstruction_aware -distance_between_buffers 100 -dont_use_dummy_load}

# Hold buffers stop at this share of the instances, so that a tree far off its target shows in
# the hold figures instead of stopping the stage
set hold_buffer_percent 10

# ROUTING
# Plain fillers only, because a decap cell's M1 breaks spacing to the wires that the router
# has already drawn beside it
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
set droute_iterations 64
