Clean build 8
=============

Every level of the mended RTL from its sources: ``make -j2 signoff
TOP_THREADS=8`` in a clean clone of commit ccc80c3 with an empty build
folder, started at 20:17 on a new machine without any earlier build. Before
the partitions' detailed routes ended, the clone was brought up to commit
e121917, which changes only the ECO stage: a level's hook can cap the passes
of a round's detailed route, and the lane's second round stops after 24
passes and routes its last markers again up to three times. No stage before
the ECO rounds reads the files it changes, so their keys held, and the QR
engine's rounds run as before.

This machine ran the same stages about twice as slowly as the machine of run
``signoff_clean_build_7`` (wall clock, the two partitions side by side on 12
and 4 threads, and on 12 and 12 in their first ECO rounds):

============================ ================ ================ ==================
stage                        lane             lane, build 7    QR engine
============================ ================ ================ ==================
synthesis                    86 s             70 s             126 s
global placement, placement  295, 156 s       188, 115 s       458, 136 s
tree                         1,112 s          717 s            389 s
global route                 547 s            328 s            155 s
detailed route               6,077 s          2,650 s          6,115 s
ECO round 1                  6,303 s          2,961 s          2,545 s
ECO rounds 2, 3              see below                         350, 0 s
============================ ================ ================ ==================

QR engine
---------

The QR engine's ECO rounds and final stage gave the figures of run
``signoff_clean_build_7`` again: the first ECO round routed every signal net again from the guides
with 0 markers, the second found no setup, hold, slew or load violation and
left the database unchanged, and the final stage reads setup +7.0 ps at SS
and hold +6.6 ps at FF, 0 slew and load pins.

``signoff run signoff/qr_engine.toml -j 3`` with its own ``--out``, on that
database while the lane was in its ECO rounds, compared every figure with
the record and passed (``runs/signoff_clean_build_8_qr.txt``)::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS qr_engine: 27 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults

The recorded figures are the same as in run ``signoff_clean_build_7``:
setup +7.789 ps and hold +6.601 ps, 45,312 timed endpoints, 2 exceptions,
cell area 7,417.1 um2, die 13,303 um2, power 27.82 mW.

Lane
----

The lane's detailed route reached 0 violations in 9 passes. The first ECO
round (a full route from a new global route)::

   eco: before setup_ss_ps -247.8, hold_ff_ps -21.3, max_slew_violations 173, max_capacitance_violations 2
   eco: cells added 997, resized 194, nets rerouted 6056
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0
   eco: after setup_ss_ps -147.3, hold_ff_ps -8.6, max_slew_violations 44, max_capacitance_violations 1

The figures after the round rest on the global route's estimate for the
rerouted nets. Its detailed route went from 16,819 violations to 0 in 11
passes. On the same inputs run ``signoff_clean_build_7`` added 743 cells in
this round, so the lane's flow up to its ECO rounds did not repeat exactly
from one machine to the other, where the QR engine's did; the cause has not
been found.

On sign-off's extraction of that route the second round read setup
-92.1 ps at SS at worst on 32 endpoints. Its design repair found 109 slew
violations and inserted 29 buffers, and its hold repair found 298 endpoints
and inserted 335 hold buffers::

   eco: before setup_ss_ps -92.1, hold_ff_ps -6.8, max_slew_violations 54
   eco: detour repeaters 14
   eco: cells added 378, resized 124, nets rerouted 3069
   eco: wires of 53021 signal nets destroyed, routed again from the guides
   eco: non-default rule taken off 203 nets
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

Its detailed route, every signal net again from the guides, went from
16,036 violations to 10 in six passes and to 0 in its seventh, a stubborn-
tile pass, 50 minutes in all. The cap of 24 passes and the marker retries
were therefore not needed, and this build has not shown them at work. The
round took 4,116 s. Its own figures after the route (setup -152.4 ps at SS,
hold -25.5 ps at FF) rest on the global route's estimate for the rerouted
nets, as the first round's did (-147.3 ps there, -92.1 ps on sign-off's
extraction).

The third round read setup -328.2 ps at SS on sign-off's extraction of the
second round's routes. The two worst paths end at the address pins
``addr_in[6]`` and ``addr_in[7]`` of column 1's bank 0 SRAM; each pin is the
one load of a BUFx3 (``load_slew6162``, ``load_slew6163``, at about
x = 43 um, y = 111 um) that the second round's design repair inserted, and
at SS the buffer takes 289.0 and 316.6 ps and its wire to the pin 147.5
and 168.6 ps. The next endpoints read -91.1 ps (column 0's bank 0 address)
and -86.8 ps. The third round repairs setup by SLVT swaps alone, which
cannot recover that, so this build's lane will fail its sign-off on setup.
The round split eight clock leaves of 59.2 to 97.0 ps at TT.

Not done when this record was written
-------------------------------------

- At 01:50, 5 h 33 min after the start, the lane was in its third ECO
  round. Its final stage, views and sign-off, the top, the top's sign-off
  and the own scripts had not run.

The two address nets, read on the second round's database: the SRAM spans
y = 2.16 to 86.16 um at x = 28.94 to 45.66 um, and its pins ``addr_in[6]``
and ``addr_in[7]`` lie on its right edge at y = 82.27 and 82.56 um, about
29 um below the buffers. The global route guides of each net span
y = 1.71 to 111.7 um and x = 27.9 to 46.7 um (21 and 32 guides): the route
goes down the whole height of the SRAM and round it to reach a pin 29 um
away. The reason the guides leave the short way, such as the use of the
channel beside the SRAM's right edge at its pins, has not been read.
