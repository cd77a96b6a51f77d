# Defaults of the stages after placement. A level's settings.tcl, sourced after this file, may
# set any of them again.

# CLOCK TREE
# Every tree of the design, the top's included, is built to one insertion target below its tap,
# so that the partitions and the top can be balanced at the taps alone. The target is the mean
# sink arrival at SS without derates, counted from the level's clock pin.
set clock_insertion_target 300.0     ;# ps
set clock_insertion_window 25.0      ;# ps, every sink on either side of the target
set clock_insertion_limit 330.0      ;# ps, latest sink below the clock pin

# LVT, as the flops, so that the trees of every level keep their ratio across the corners
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_sram_buffer BUFx12f_ASAP7_75t_L
set sram_clock_lead 40.0            ;# ps, SRAM clock pins ahead of the registers' mean
set sram_clock_stage 30.0           ;# ps, SRAM driver delay, first guess
set sram_wire_delay 0.6             ;# ps/um, SRAM clock wire delay, first guess
set sram_tap_trials 4               ;# taps tried for each SRAM driver
set sram_tap_reach 90.0             ;# um, from an SRAM clock pin to the tree net that feeds it
set gate_tolerance 10.0             ;# ps, a gated branch's mean left alone within it
set port_register_leaves 0          ;# input port registers moved to leaves at the mean
set port_leaf_reach 30.0            ;# um, from a port register to its leaf's driver
set port_leaf_loads 6               ;# port registers added to one leaf at most
set port_leaf_tolerance 5.0         ;# ps, a port register left alone within it of the mean
set port_register_skip {clk rst_n scan_en test_mode}
set clock_wire_layer M5

# REPAIR AFTER THE TREE
set repair_corners {ss ff}
set hold_margin 10.0                 ;# ps

# ROUTING
set groute_iterations 10
set droute_iterations 64
