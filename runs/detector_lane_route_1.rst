Detector lane: first route
==========================

The lane was taken from its placement (run ``detector_lane_place_18``)
through the clock tree, the global route and into the detailed route, four
threads, with ``make -f mk/flow.mk detector_lane-route``. These are its first
runs of the back-end stages.

==================== ============ ============ ============ ===================
stage                time         peak memory  setup at SS  hold at SS / FF
==================== ============ ============ ============ ===================
clock tree           14.5 min     1.6 GB       -217.8 ps,   +17.1 / +9.6 ps
(``cts_3``)                                    -166.6 ns
global route and     6.7 min      2.2 GB       -249.2 ps,   +22.3 / +2.0 ps
hold repair                                    -221.2 ns
(``groute_19``)
detailed route       stopped      18.7 GB      not reached  not reached
(``route_1``)        after 77 min
==================== ============ ============ ============ ===================

The global route after the tree has no overflow and no antenna violation.
Its hold repair added 869 buffers to the tree stage's 7,971, which brings the
hold buffers to 8,840, 7.9% of the cell area. Setup reads 31 ps worse on the
routed wires than on placement parasitics.

Detailed route
--------------

The router's passes, with the violations at their end::

   [INFO DRT-0199]   Number of violations = 12173.     (pass 0, 25 min)
   [INFO DRT-0199]   Number of violations = 1650.      (pass 1, 31 min)
   [INFO DRT-0199]   Number of violations = 1016.      (pass 2, 15 min)

After pass 2 most of the violations are end-of-line keep-outs on M2 and
spacing on M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0     51      0     20      0     13      0      1
   Metal Spacing        9     16      0    206      0     25      0     10
   Short                0     46      1     47      0     32      0      0
   eolKeepOut           0    237      0     75      0     60      0      3

The route converges, but it was stopped early in pass 3, so there is no
routed database, DRC count or routed timing. The memory rose to 17 GB
within the first pass, which needs watching on a shared machine. The
figures of the first two stages rest on placement and global-route
parasitics and on the typical-only SRAM model, so they are estimates.
