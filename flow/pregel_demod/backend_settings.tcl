# CLOCK TREE
# H-tree cells by level: the root at the clk pin, the centre buffer, the lanes' branch buffers
# that each drive two taps, and the middle branch buffer. The middle branch has 50 um less wire
# and half the load of a lane branch, so a weaker buffer holds its two taps back to the lanes'.
# The top's tap drives four subtree roots where the QR engine's gate drives one pin, so the tap
# buffer is one size up from the wrapper's BUFx4. With BUFx8 in the middle and BUFx4 at the tap
# the QR engine and the top arrived 30.0 and 8.2 ps before the lanes at SS, and with BUFx4 and
# BUFx6f 4.2 and 0 ps (placed estimate on the tree of run pregel_demod_close_cts_2).
set htree_cells {BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set top_tap_cell BUFx6f_ASAP7_75t_R
set htree_ndr_layers M6:M7
set trunk_repeat_length 150.0    ;# um, a longer trunk gets a repeater half way
set centre_branch_length 112.0   ;# um, centre buffer down to the middle branch buffer
set centre_branch_offset 8.0     ;# um east of the trunk, so that the two columns do not share tracks

# Insertion below a tap at SS, from the tap cell's output to the sinks. The partitions build to
# the same figure below their clock pins, so every sink of every tree lies near one target.
set below_tap_target 300.0
set pad_cell BUFx4_ASAP7_75t_R

# Load of a partition's clk pin once its tree is built, for views written from its placement:
# the routed QR engine's clk pin, a tree root's input (fF)
set placed_view_clock_load 0.8849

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
