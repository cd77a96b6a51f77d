Lane ECO on the routed database
===============================

The ECO stage was started on the filled database of run
``detector_lane_route_2`` (``make detector_lane-final``). Its first attempt
stopped at once, because the sign-off command failed its extraction on a
pending row that no longer applied::

  fail pending/*: nothing fails under the pending row detector_lane:parasitics: remove the row

With the row removed, the extraction passed and the repair session read the
SPEF of SS and FF. Its repairs on the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - setup, sizing only
     - 200 failing endpoints, 191 cells resized, worst slack +10.0 ps against
       the 10 ps margin (flow's estimate)
   * - hold, where it fails
     - 694 failing endpoints, 1,037 hold buffers, worst slack +10.0 ps
       (flow's estimate)

The incremental global route that follows, which estimates the repaired nets
before the detailed route, then ran on one thread for more than an hour,
disabling the clock nets' double spacing in the channel mouths to make room.
It had not reached the detailed route when this record was written, so the
stage has no result yet. The same slow incremental route stopped the hold
repair in the global-route stage (record ``detector_lane_groute_cts_7``).
The ECO should bound that route's extra iterations, or place the hold
buffers for the write data away from the mouths, before it runs again.
