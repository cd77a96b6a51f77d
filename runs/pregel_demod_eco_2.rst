Top ECO with a clean detailed route
===================================

``make top-final`` ran the top's chain after the route of run
``pregel_demod_final_2``: fill (24 s), the ECO stage (1 h 28 min) and the
final stage (90 s). The ECO extracted the filled database, repaired setup at
SS and hold at SS and FF in the functional mode, and then removed every
signal net's wires before the detailed route, because the first run stopped
on DRT-1231 over the existing wires (run ``pregel_demod_eco_1``).

The repair needed only sizing: 82 cells resized, no buffer, 201 nets marked
for the route. The detailed route started from the guides went 7,680, 1,040,
627, 20, then 3 markers, and 0 after 46 passes, like the full route, in
1 h 22 min at a peak of 12.8 GB. No DRT-1231 stopped it.

=================== ============== ==============
figure              before the ECO after the ECO
=================== ============== ==============
setup at SS         -35.2 ps       +1.7 ps
TNS at SS           -366.1 ps      0.0 ps
hold at SS          +19.5 ps       +19.5 ps
hold at FF          +0.8 ps        +1.0 ps
router markers      0              0
=================== ============== ==============

Both columns are the final stage's own extraction, on the flow's tree views
of the lane's placement views, so they are estimates. This database was built
by ``make``, but the sign-off run of this session (run
``pregel_demod_final_2``) was made on the database before the ECO. On the
partitions' final views only the slack, clocks, electrical and routing checks
were run on it (``--only``, run ``pregel_demod_eco_2_signoff``): setup passes
at every corner (+1.7 ps at SS), one hold miss of 17.2 ps at SS stays on
``scan_in[20]`` into ``u_channel_lane2.return_data[32]/SI``, routing passes,
and clocks and electrical read as before the ECO (port skew 87.9 ps on one
port register, 5 clock pins and 8 data pins over the slew limits).
