QR engine with the boundary hold budget
=======================================

``make qr_engine-gds``, ``make qr_engine-views`` and ``signoff run
signoff/qr_engine.toml --record -j 4`` in the closure build folder, four
threads. The changes against run ``qr_engine_final_2``:

- The estimate inputs take a minimum input delay of 50 ps in both modes
  (``boundary_hold``), which the top delivers in its channel.
- The tree stage moves input port registers onto leaves at the registers'
  mean (``port_register_leaves``).
- A second ECO round repairs on the routes of the first.
- The SRAM stream change does not touch the QR engine, which has no SRAM.

Stage times: global placement 336 s, placement 114 s, tree 266 s, global
route 102 s, detailed route 2,651 s (0 markers), ECO 1,844 s, second ECO
191 s, final 75 s, GDS 5 s. The detailed route and the ECO shared the
machine with the lane's.

The tree stage moved 33 of the 140 port registers::

   port registers: 140, 33 moved, arrival 200.5 to 212.4 ps before, 200.5 to 210.3 ps after, register mean 202.5 ps

The ECO rounds::

   eco: before setup_ss_ps -8.5
   eco: cells added 0, resized 56, nets rerouted 170
   eco: after hold_ss_ps -7.0, hold_ff_ps -10.2
   eco: no setup, hold, slew or load violation, database unchanged

The second round, on sign-off's extraction of the first round's routes, found
nothing to repair: the first round's after figures rest on estimates for the
rerouted nets.

The sign-off run gave SIGNOFF PASS with 27 checks passed, and recorded its
figures in ``runs/signoff.csv`` (excerpt in ``qr_engine_final_3_signoff.txt``).

============================== ================== ==================
figure                         qr_engine_final_2  this run
============================== ================== ==================
setup slack at SS              +5.6 ps            +10.2 ps
hold slack at FF               +2.9 ps            +7.3 ps
hold buffers at the tree       1,628              1,085
hold buffers, final            not counted        1,305
input ports with hold buffers  145 (598 buffers)  80 (83 buffers)
insertion at SS, extracted     296.9 ps           296.9 ps
sinks at SS, extracted         286.2 to 312.2 ps  286.6 to 309.0 ps
utilization, final             60.8%              60.5%
============================== ================== ==================

The 50 ps budget falls short of removing every hold buffer in front of the
port registers. The estimate inputs' registers still take one buffer each
on 80 ports, because the budget did not count 5% OCV on both the reference
and the capture clock paths (about 18 ps at FF) and the flow's 10 ps hold
margin. The Specification chapter's derivation now counts both and gives
about 57 ps. The budget is to be raised to 75 ps, which is not built yet.
