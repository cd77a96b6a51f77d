# ECO ROUND
# The round adds about a thousand hold buffers, most on column 2 bank 1's write data by the
# SRAM's pins. With the wires in place the detailed route stopped on DRT-1231 in pass 2 and
# converged more slowly than the full route (run detector_lane_eco_2), so every signal net is
# routed again from a new global route. The global route stage needed 19 extra iterations to
# clear the channel mouths (run detector_lane_groute_cts_7).
set eco_route_clean 1
set eco_groute_iterations 50
