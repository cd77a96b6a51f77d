# GLOBAL ROUTE AFTER THE TREE
# The hold buffers crowd the channel mouths. The first route left an overflow of 52 after 10
# extra iterations and none after 19 (run detector_lane_groute_cts_7).
set iterations 50

# Hold is repaired by the ECO stage on the extracted routes instead. Here the repair on the
# global routes added under 50 buffers in 17 minutes, and the incremental route after it ran
# its extra iterations on one thread for 40 minutes without clearing the mouths.
set repair_hold 0
