# CLOCK TREE
# Each SRAM clock pin gets a buffer beside it, behind the driver that joins the tree net
set sram_pin_buffer BUFx8_ASAP7_75t_L
set sram_clock_stage 50.0           ;# ps, both SRAM clock buffers, first guess
set port_register_leaves 1
