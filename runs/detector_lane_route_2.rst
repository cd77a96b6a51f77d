Lane detailed route
===================

The lane's global route after the tree (run ``detector_lane_groute_cts_7``,
no overflow) was taken through the detailed route on four threads with
``make detector_lane-route``. It is the lane's first detailed route to finish.
The earlier one (``detector_lane_route_1``) was stopped at 1,016 violations
after three passes on a placement whose bank pin logic was spread over the
band.

The router's passes, with the violations at their end::

   [INFO DRT-0199]   Number of violations = 17498.     (pass 0)
   [INFO DRT-0199]   Number of violations = 3526.      (pass 1)
   [INFO DRT-0199]   Number of violations = 2844.      (pass 2)
   [INFO DRT-0199]   Number of violations = 484.       (pass 3)
   [INFO DRT-0199]   Number of violations = 16.        (pass 7)
   [INFO DRT-0199]   Number of violations = 1.         (passes 12 to 20)
   [INFO DRT-0199]   Number of violations = 0.         (pass 21)

After pass 2 most violations were end-of-line keep-outs on M2 and M4 and
spacing on M3, where the channel mouths meet the band::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       31     42      0    419      0    113      0     12
   Short                0    142      4    151      3    161      3      8
   eolKeepOut           0    459      0    243      0    422      0     36

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router markers
     - 0 after 22 passes
   * - unrouted nets, antenna violations
     - 0, 0
   * - time, peak memory
     - 1 h 50 min on four threads, 20.1 GB
   * - wire
     - 470,689 um after pass 2, 613,959 vias

The route's timing was not read in this stage. The lane's ECO stage reads it
on the extracted database.
