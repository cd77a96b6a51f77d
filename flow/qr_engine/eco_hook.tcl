# FIRST ROUND
# Routed with every untouched wire in place, the first round's detailed route stopped at 252
# markers, mostly shorts and end-of-line spacing on M2 and M3. Its last 60 passes took no time
# and changed nothing, and routing the nets around the markers again stopped at 415 (run
# signoff_clean_build_5). Here every signal net is routed again from the incremental global
# route's guides, as in the lane's second round, and the clock nets keep their wires. That is a
# whole detailed route, so it runs on 12 threads.
if {$round == 1} {
  set eco_route_rewire 1
  set eco_threads 12
}
