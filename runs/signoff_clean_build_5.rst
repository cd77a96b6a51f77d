Clean build 5
=============

The partitions of the mended RTL, each from its sources in a clean clone of
commit 607d98a (``make -j2 detector_lane-gds qr_engine-gds``, build folder
empty), started at 07:52. The lane's RTL differs from the freeze only in
``lane_column.sv``, whose rounding now takes the factor word's ``S + 3``
directly. The clone was brought up to the later commits before the views
and sign-off; none of them touches a partition's flow, constraints of the
flow or RTL, so every stage kept its key.

Stage times (wall clock, the two partitions side by side on 12 and 4 threads):

============================ =========== ==================================
stage                        lane        QR engine
============================ =========== ==================================
synthesis                    62 s        96 s
global placement, placement  271, 103 s  352, 87 s
tree                         691 s       223 s
global route                 201 s       92 s
detailed route               2,761 s     3,097 s
ECO rounds 1, 2, 3           3,216, 2,166, 223 s  see below
============================ =========== ==================================

Lane
----

The ECO rounds read::

   eco: before setup_ss_ps -188.8, hold_ss_ps -3.5, hold_ff_ps -10.8, max_slew_violations 91
   eco: cells added 1143, resized 160, nets rerouted 6543
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0
   eco: before setup_ss_ps -33.9, hold_ff_ps -2.0, max_slew_violations 27
   eco: detour repeaters 3
   eco: cells added 229, resized 87, nets rerouted 2289
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0
   eco: no setup, hold, slew or load violation, database unchanged

The worst path before the first round runs from the read strobe of the factor
memories (``g_column[0].u_column.read_reg``) to the address pins of column 3's
SRAMs across the band, through an AO21x1 that takes 327 ps on the wire. The
first round took it to -33.9 ps on sign-off's extraction and the second
cleared it. The final stage reads setup +3.9 ps at SS, hold +11.3 ps at SS
and +1.4 ps at FF, and no slew, load or fanout pin over its limit.

``make signoff-detector_lane`` on that database (SIGNOFF FAIL, 25 passed)::

   PASS  slack        36 of 36 items passed
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 124.22 ps (at most 60), g_column[0].u_column.high[8]_reg/CLK; 22 of 10384 pins over
   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 37366 (at most 37200)
   FAIL  record       13 of 15 items passed
           fail exceptions: 2, recorded as 4 (within 0.02)
           fail timed_endpoints: 54524, recorded as 44066 (within 881)

DRC, LVS, equivalence, the gate-level runs, crossings, power and IR pass.
In the shift mode, which now times every register behind a clock gate,
setup reads +2,829.7 ps at SS (``scan_en`` to an ``SE`` pin) and hold
+16.6 ps at SS and +1.4 ps at FF. The functional mode reads setup +3.9 ps
at SS and hold +1.4 ps at FF.

- Outline. The floorplan derives the core from the synthesized cell area.
  The mended rounding shifts the whole 26-bit sum by ``S + 3`` in each
  column, and the derived core came out 0.864 um wider than the frozen one,
  179.712 against 178.848 um. The floorplan now keeps the frozen core of
  each partition and reports the derived size beside it (commit f989edd).
- Record. The shift mode times 10,458 more endpoints and has two fewer
  exceptions, so the recorded figures no longer match. They are recorded
  again on a lane that passes.
- Clock slew. The 22 pins sit on a few leaf nets of the gated trees. The
  worst, ``clknet_3_5__leaf__45473_``, drives 12 registers of column 0 over
  a box of 64 x 32 um from one BUFx16f, and its route runs on M2 and M3
  (77 and 35 segments against 4 on M4). The global route puts every clock
  net that reaches a register on the signal layers: its guides for the
  clock nets are 17,971 on M2 and 9,205 on M3 against 3,587 on M4 and 1,197
  on M5. Only the nets above the leaves take the clock layers M4 and M5.
  Judged on the global route, the same count reads 30 pins over 60 ps and
  139.1 ps at worst.

A tree with smaller clusters (``-sink_clustering_max_diameter 30
-sink_clustering_size 10``, run ``lane_cts_cluster_trial_1``) from the same
placement read 29 pins and 149.0 ps on its global route, and its insertion
grew to 332.7 ps on average and 381.0 ps at most, against 304.6 and 339.9
ps. It was not kept, and the clock slew of the lane stays open.

QR engine
---------

The first ECO round routed the touched nets with every other wire in place.
Its detailed route stopped at 252 markers (102 shorts, 75 end-of-line
keep-outs and 39 rechecks, nearly all on M2 and M3) after its first pass.
Its next 60 passes took no time and changed nothing. The marker retry then
took the wires of the nets at and around the markers off, and its route
stopped at 415. The run was stopped. The round now routes every signal net
again from the incremental global route's guides on 12 threads, with the
clock wires kept (``flow/qr_engine/eco_hook.tcl``, commit 8a72c1a). Run
again from its start, the round took 1,549 s and reads::

   eco: before setup_ss_ps -13.5, max_slew_violations 15
   eco: cells added 0, resized 43, nets rerouted 136
   eco: wires of 44095 signal nets destroyed, routed again from the guides
   eco: non-default rule taken off 11 nets
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

The second round read setup +8.0 ps at SS and hold +6.6 ps at FF with 15
pins over the slew limit, resized one cell and routed two nets, and left the
15 pins. The final stage reads setup +10.7 ps at SS, hold +6.6 ps at FF and
those 15 pins. ``make signoff-qr_engine`` (SIGNOFF FAIL, 25 passed)::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/FF: 15 pins over; worst u_pivot.u_newton.saved_carry[0][24]_reg/D 0.4528 ns (at most 0.32), u_pivot.u_rotation_q.saved_carry[1][24]_reg/D 0.443 ns (at most 0.32)
   FAIL  record       13 of 15 items passed
           fail exceptions: 2, recorded as 4 (within 0.02)
           fail timed_endpoints: 45312, recorded as 36294 (within 726)

Every other check passes, the outline's goal, DRC, LVS, equivalence, the
gate-level runs and the slack in both modes among them. Setup reads +10.7
ps at SS and hold +6.6 ps at FF in func, and setup +2,813.4 ps at SS and
hold +6.6 ps at FF in shift. Every pin over the limit is an input of a
register that holds a constant, and all 23 such inputs hang on the net of
the one TIELO cell that synthesis maps every constant 0 to, which runs from
(14, 3) to (92, 103) um with 42 fF of wire. Neither ECO round's design
repair buffered it. The flow now gives each constant load a tie cell of its
own after global placement (commit 57c0c86). A first try at the floorplan
left the new ties unplaced at the core's corner, where the grid check of the
next stage failed on them (PSM-0069), so that start of run
``signoff_clean_build_6`` was stopped.

Not done when this record was written
-------------------------------------

The top was not built on these partitions. Its outline follows the lane's,
and the lane of this build breaks its outline's goal, so its views were not
handed to the top.
