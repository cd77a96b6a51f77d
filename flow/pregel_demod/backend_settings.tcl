# CLOCK TREE
# H-tree cells by level: the root at the clk pin, the centre buffer, and the branch buffers that
# each drive two taps
set htree_cells {BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set htree_ndr_layers M6:M7

# Insertion below a tap at SS, from the tap cell's output to the sinks. The partitions build to
# the same figure below their clock pins, so every sink of every tree lies near one target.
set below_tap_target 300.0
set pad_cell BUFx4_ASAP7_75t_R

# The top's sinks spread over the whole die. Clusters of up to 30 sinks within 80 um and
# repeaters every 150 um gave the shallowest tree below the packet gate (370 ps against 447 ps
# with the builder's defaults, run pregel_demod_cts_1).
set top_tree_args {-buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80
  -distance_between_buffers 150 -dont_use_dummy_load}

# ROUTING
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set droute_iterations 64
