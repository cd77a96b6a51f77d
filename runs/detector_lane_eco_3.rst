Lane ECO through make, from the incremental global route's guides
================================================================

The lane's ECO stage ran through ``make detector_lane-final`` in the build
folder of run ``detector_lane_route_2``, with the hook of that commit: clean
route (every signal net's wires destroyed after the round), 10 extra
iterations for the incremental global route and congestion allowed.

Before the run, make found the clock tree stage's stamp stale, because the
tree script had gained the QR engine's extraction offset (commit 7a673cc).
The lane has no ``cts_settings.tcl``, so its offset is 0 and the chain aims at
the same target as before. The stage was run again into a scratch folder
from the same placed database, and its database came out byte-identical
(``cmp``), as did all six of its reports; only the log line of the root chain
changed. The stamp was then written for the new inputs by hand, so that make
went on from the ECO stage, as it would have after a rerun.

The extraction and the repairs gave the same round as runs
``detector_lane_eco_1`` and ``_2``::

  [INFO RSZ-0038] Inserted 106 buffers in 101 nets.
  [INFO RSZ-0051] Resized 191 instances: 37 up, 0 up match, 0 down, 154 VT
  [INFO RSZ-0032] Inserted 1037 hold buffers.
  [WARNING GRT-0115] Global routing finished with congestion.

The detailed route started from the guides alone and converged far more
slowly than the full route of run ``detector_lane_route_2``:

====== ================= ==============
pass   full route        this ECO
====== ================= ==============
0      17,498            30,494
1      3,526             7,305
2      2,844             5,997
3      484               2,795
4      216               2,331
8      15                1,586
====== ================= ==============

It was stopped after pass 8, 2 h 35 min into the stage, at 23.8 GB. The
guides came from an incremental global route that had been cut to 10
iterations and left its congestion, and the stage never set the layer
adjustment (0.25 on the signal layers) that the global route stage sets,
because the database does not keep it. With every wire destroyed there is
nothing left for an incremental route to keep, so the clean route now runs a
full global route with that adjustment and the lane's 50 iterations, as the
route stages did (commit 26bc4ca). That run is ``detector_lane_eco_4``.
