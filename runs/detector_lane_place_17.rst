Detector lane: routability-driven placement
===========================================

With the gated netlist (run ``detector_lane_place_16_scan_tree``) the lane's
global route overflowed by 263, up from 70 on main (run
``detector_lane_groute_8``), because the core shrank from 183.2 to 169.8 um
with the cell area::

   M2              643846        154326           23.97%             5 /  0 / 133
   M3              836437        368432           44.05%             1 /  4 / 31
   M4              634502         98487           15.52%             4 /  0 / 100
   Total          2722878        719489           26.42%            10 /  5 / 265

Cause
-----

Nearly all of the overflow is horizontal, in the band between the macro rows
at x = 95 to 105 um, where column 3's macros have their pin edge (x = 99.2
um). A smaller spot lies at column 2's pin edge (x = 70 to 75 um). Every net
between the band and the east logic passes there on M2 and M4, because the
macros block M1 to M4 and the partition has no horizontal layer above them.
The nets of both banks of the column also turn into the band at that edge.

The placement put the column logic against the pin edges. Cell area over the
band's area, in 5 um slices:

============== ===== ===== ===== ===== ===== ===== ===== =====
x (um)         70    75    80    85    90    95    100   105
============== ===== ===== ===== ===== ===== ===== ===== =====
place_16       66%   46%   45%   47%   50%   65%   55%   60%
place_17       34%   18%   14%   25%   38%   44%   24%   13%
============== ===== ===== ===== ===== ===== ===== ===== =====

The peaks sit exactly where the routing is tightest, so the pin access of
those cells and their local nets take the M2 tracks that the band's traffic
needs.

Fix
---

The lane's global placement is now routability-driven (setting
``place_routability_driven``, which adds ``-routability_driven``). The placer
estimates congestion during placement and inflates the cells of congested
tiles::

   [INFO GPL-1012] Total routability artificial inflation: 1459.84 (+19.74%)

The band empties towards the east area, which has room, and the route has no
overflow on any layer::

   M2              644139        169086           26.25%             0 /  0 /  0
   M3              836437        387219           46.29%             0 /  0 /  0
   M4              634502         82903           13.07%             0 /  0 /  0
   M5              608093         90484           14.88%             0 /  0 /  0
   Total          2723171        729692           26.80%             0 /  0 /  0

============================ ======================= =======================
figure                       place_16_scan_tree      place_17
============================ ======================= =======================
commit                       2472bc0                 f94f542
global placement             24 to 36 s              90 s
global-route overflow        263                     0
global route                 about 100 s             46 s
placed WNS / TNS             -324.6 ps / -323.0 ns   -357.8 ps / -318.9 ns
global-route WNS / TNS       -366.4 ps / -398.9 ns   -382.5 ps / -384.1 ns
utilization                  54.7%                   54.8%
SLVT share                   3.9%                    4.2%
============================ ======================= =======================

The utilization stays at the specification's 54%. The worst path is the
selectors' step loop in both runs, 28 gates from ``low_first`` to
``i_symbols``. Its slack moves by about 30 ps with the placement, as between
earlier repeats. The run was repeated from a clean chain of stages with the
same figures.

Not run
-------

Review R1 asks for a route without overflow, which the global route now
gives. Detailed routing was not part of this run.
