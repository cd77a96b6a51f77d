# CLOCK TREE
# The extracted tree read 19.2 and 20.6 ps faster than its placement estimate in runs
# qr_engine_route_3 and qr_engine_final_1, mostly on the root chain's wire to the root buffer
set clock_extraction_offset 20.0     ;# ps
set port_register_leaves 1
