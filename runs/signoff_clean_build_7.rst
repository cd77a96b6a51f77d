Clean build 7
=============

Every level of the mended RTL from its sources: ``make -j2 signoff
TOP_THREADS=8`` in a clean clone of commit 857d718 with an empty build
folder, started at 13:48 on a machine without any earlier build. Before the
first ECO round started, the clone was brought up to commit aef2657, which
changes only the ECO stage (the clock leaf split of the lane's third round,
``flow/common/clock_split.tcl``); no stage before the ECO rounds reads the
files it changes, so their keys held. Every ECO round of this build ran the
flow of aef2657.

Stage times (wall clock, the two partitions side by side on 12 and 4 threads,
and on 12 and 12 in their first ECO rounds):

============================ ================ ==================
stage                        lane             QR engine
============================ ================ ==================
synthesis                    70 s             108 s
global placement, placement  188, 115 s       333, 87 s
tree                         717 s            247 s
global route                 328 s            108 s
detailed route               2,650 s          2,815 s
ECO rounds 1, 2, 3           2,961 s, running 1,068, 219, 0 s
============================ ================ ==================

QR engine
---------

The first ECO round routed every signal net again from the guides::

   eco: before setup_ss_ps -16.8
   eco: cells added 0, resized 25, nets rerouted 79
   eco: wires of 44175 signal nets destroyed, routed again from the guides
   eco: non-default rule taken off 11 nets
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

On sign-off's extraction of that route the second round found no setup,
hold, slew or load violation and left the database unchanged. Every register
input now has a tie cell of its own where it is held constant, and no pin
breaks the slew limit. The final stage reads setup +7.0 ps at SS and hold
+6.6 ps at FF.

``signoff run signoff/qr_engine.toml`` on that database, with its own
``--out``, failed on the record alone: the shift mode, which now times the
registers behind the clock gates and the ``scan_en`` tree, times 45,312
endpoints against the 36,294 recorded, and two exceptions against four.
The run with ``--record`` wrote the new figures and passed
(``runs/signoff_clean_build_7_qr.txt``)::

   SIGNOFF PASS qr_engine: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

In func, setup reads +7.8 ps at SS and hold +9.8 ps at SS and +6.6 ps at FF;
in shift, setup reads +2,805.8 ps at SS (``scan_en`` to an ``SE`` pin) and
hold +6.6 ps at FF. The worst clock slew at TT is 30.6 ps against 60, the
size check counts 39,422 logic cells against 42,000, the die is 13,303 um2
against its goal of 13,310, and the static IR drop reads 0.30% on VDD and
0.26% on VSS.

Clock leaf split on the QR engine (trial)
-----------------------------------------

The QR engine does not need the split. To see the third round split leaves
and route them on a real database, the round was run on the QR engine's
routed database in a scratch folder, with the sign-off SPEF of its second
round and the limit set to 28 ps (run ``qr_leaf_split_trial_1``)::

   eco: clock leaves over 28.0 ps at TT 5
   eco: clock leaves split 5
   eco: clock leaves over 28.0 ps at TT after the split, the new nets without wires, 0
   eco: cells added 5, resized 0, nets rerouted 202
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

The five leaves held 23 to 29 registers each. ``signoff run --only
slack,clocks`` on the result read 27.9 ps of clock slew at worst against
30.6 ps before, setup +7.5 ps at SS, and hold +5.8 ps at SS and +6.1 ps at
FF. The slew the round reads at TT for a leaf's registers, 30.6 ps for
``beat_data[99]_reg/CLK``, is the figure that sign-off's clocks check gives
for the same pin.

Lane
----

The first ECO round (a full route from a new global route)::

   eco: before setup_ss_ps -114.0, hold_ss_ps -10.1, hold_ff_ps -21.5, max_slew_violations 171, max_capacitance_violations 6
   eco: cells added 743, resized 172, nets rerouted 5295
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

On sign-off's extraction of that route the second round read setup
-114.0 ps at SS, hold -10.1 ps at SS and -21.5 ps at FF, with 171 slew and 6
load pins over their limits (the first round's own figures after its route
rest on the global route's estimate). Like the first, this round routes
every signal net again from the guides, with the clock wires kept. Its
detailed route started at 17,986 violations and fell to 737 in three passes
and to 3 by its 41st pass, and stayed at 3 through its 60th. From the 43rd
pass on, each stubborn-tile pass took 15 to 50 minutes on 12 threads (pass
53: 50 minutes), where the passes between them took seconds. The route
ends after 64 passes, and the round then routes again the nets at and
around its markers. In run ``signoff_clean_build_5`` the same round took
2,166 s in all.

Not done when this record was written
-------------------------------------

- The lane's second ECO round was in its 60th pass, over five hours after
  the build started. Its third round, with the clock leaf split, its
  final stage, its views and its sign-off had not run, and so the top had
  not started.
- ``make signoff`` waits for the lane before the views, the top, the
  partitions' sign-off runs and the own scripts.
