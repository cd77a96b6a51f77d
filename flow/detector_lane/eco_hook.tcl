# ECO ROUND
# The round adds about a thousand hold buffers, most on column 2 bank 1's write data by the
# SRAM's pins. With the wires in place the detailed route stopped on DRT-1231 in pass 2 and
# converged more slowly than the full route (run detector_lane_eco_2), so every signal net is
# routed again from a new global route. The global route stage needed 19 extra iterations to
# clear the channel mouths (run detector_lane_groute_cts_7).
set eco_route_clean 1
set eco_groute_iterations 50

# SECOND ROUND
# The second round repairs on sign-off's extraction of the first round's routes. Routed
# incrementally with those wires in place, the detailed route stayed at 987 violations from its
# fourth pass on (run detector_lane_eco_7). Here every signal net is routed again from the
# incremental global route's guides, which keep the first round's topology, and the clock nets
# keep their wires: the route then converged to 0 violations in ten passes (run
# detector_lane_eco_8). The slew margin covers the change of each net's route. Nets that the
# router sent round the SRAMs get a repeater on their detour: eight load pins of four such nets
# read up to 505 ps of slew at SS after the second round of run detector_lane_eco_8. The clock
# nets' double spacing is taken off in this round and the next, as sign-off judges them: kept
# on, the third round's route could not clear 353 markers of it (run eco_round3_replay_1).
# In run signoff_clean_build_7 the route went from 17,986 violations to 737 in three passes and
# to 3 by pass 41, where it stayed, each later pass taking 15 to 50 minutes. The route therefore
# stops after 24 passes, and the markers left are routed again with the wires round them freed,
# up to three times with the reach growing by 1 um each time.
if {$round == 2} {
  set eco_route_rewire 1
  set eco_droute_iterations 24
  set eco_marker_retries 3
  set eco_slew_margin 10
  set eco_detour_repeaters 1
  set eco_clock_ndr_off 1
}

# THIRD AND FOURTH ROUNDS
# On sign-off's extraction of the second round's routes: setup by swapping the cells of failing
# paths to SLVT, which needs no new route, then hold alone where it fails. The parasitics are
# those of the final routes, so the hold margin is small, and the few nets touched are routed
# with every other wire in place. The second round of run detector_lane_eco_9 left setup at
# -13.9 ps at SS on two endpoints, whose launch register is clocked 40 ps after the capture.
# Slew and load are repaired where they still fail, since the second round's new routes can leave
# a net over the limit: six pins, up to 718 ps at SS, in run signoff_clean_build_2. Hold is
# repaired where it is under the margin, not only where it fails: in that build the second round
# left +0.2 ps at FF, which the round passed on. A clock leaf whose registers read over 55 ps of
# slew at TT, 5 ps under sign-off's limit, is cut in two (clock_split.tcl): in run
# signoff_clean_build_5 a few long leaves of the gated trees brought 22 pins up to 124.2 ps.
# Before the swaps, a buffer that drives a net on a failing path whose route strays round the
# SRAMs moves to its loads (eco_setup_detours). In run signoff_clean_build_8 nine such nets, seven
# of them driven by repair buffers, were on the paths that failed by up to 328.2 ps.
if {$round >= 3} {
  set eco_hold_only 1
  set eco_setup_flavour 1
  set hold_margin 3.0
  set eco_hold_trigger 3.0
  set eco_slew_repair 1
  set eco_slew_margin 10
  set eco_detour_repeaters 1
  set eco_clock_ndr_off 1
  set eco_clock_leaf_slew 55.0
  set eco_setup_detours 1
}

# FOURTH ROUND
# As the third, on sign-off's extraction of the third round's routes. The third round's changes
# are timed on parasitics that its new routes replace, so they can leave new misses: in run
# signoff_clean_build_8 the final stage read setup -14.5 ps at SS on nine endpoints of column 0,
# hold -1.8 ps at FF and seven pins over the slew limit after it. A clock leaf is split here only
# over sign-off's own limit of 60 ps at TT, since a split moves the arrivals of its registers and
# no round follows to repair what that breaks.
if {$round == 4} {
  set eco_clock_leaf_slew 60.0
}
