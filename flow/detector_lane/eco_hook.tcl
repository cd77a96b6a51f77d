# ECO ROUND
# The round adds about a thousand hold buffers, most on column 2 bank 1's write data by the
# SRAM's pins. With the default 50 extra iterations the incremental global route ran on one
# thread for over an hour without ending (run detector_lane_eco_1). Ten iterations are allowed,
# and the overflow left is the detailed route's to resolve; its markers are counted and the
# stage fails on any unrouted net or antenna violation.
set eco_groute_iterations 10
set eco_groute_allow_congestion 1

# With the wires in place the detailed route stopped on DRT-1231 in pass 2 and converged more
# slowly than the full route (run detector_lane_eco_2), so it starts from the guides alone.
set eco_route_clean 1
