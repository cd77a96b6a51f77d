Lane global route after the tree
================================

The lane's tree database of run ``detector_lane_cts_6`` was routed again
without any change to placement or tree. Before, the stage stopped twice: the
first route left an overflow of 62 and the hold repair's incremental route
then failed::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Diagnosis
---------

A probe of the same database with the stage's settings (10 extra iterations)
left an overflow of 52, one or two tracks on each of about 40 gcells on M2
and M4, all at the corners where the channels of columns 1 and 2 open into the
band (x 45 to 47 um and 71 to 74 um, y 86 to 117 um). The nets there are the
write-data repeaters and hold buffers of the mouths (115 and 75 of the 391
nets in the column 2 corner) and the word registers' nets running east. With
50 extra iterations the router cleared the overflow after 19 of them, in 83 s.
The overflow was the iteration bound, not a lack of tracks.

The hold repair on the global routes then failed in two other ways:

- With the incremental route around it, the repair added under 50 buffers in
  17 minutes, and the incremental route after it ran its extra iterations on
  one thread and had not cleared the mouths after 40 minutes. It was stopped.
- Without the incremental route, the repair had not finished its first pass
  after 25 minutes. It was stopped.

The hold that fails sits almost wholly on one macro. Column 2 bank 1's SRAM
clock driver stands in column 1's mouth at x 32 um, 40 um west of its pin,
and its net detours through the band: the pin's clock arrives at 381.9 ps at
SS and 235.7 ps at FF on the global routes, against 296 ps planned, and 101 of
that bank's write-data inputs fail hold at FF (worst -43.3 ps without margin).
The other seven SRAMs keep positive hold.

Fix
---

``flow/detector_lane/groute_hook.tcl``, read by the route after the tree,
raises the iteration bound to 50 and leaves the hold repair to the ECO stage,
which repairs on the extracted routes. The other levels keep the stage as it
was.

.. list-table::
   :header-rows: 1

   * - figure
     - detector_lane_groute_cts_6
     - detector_lane_groute_cts_7
   * - overflow
     - 62, then GRT-0232
     - 0
   * - antenna violations
     - not reached
     - 0
   * - setup WNS / TNS at SS (ps)
     - not reached
     - -49.6 / -6,266.4
   * - hold at SS / FF (ps)
     - -98.3 at FF
     - -3.0 / -54.2
   * - sinks at SS (ps)
     - 253.4 to 349.5 (tree estimate)
     - 260.6 to 367.4, skew 106.8
   * - sinks at FF (ps)
     - 164.7 to 200.3 (tree estimate)
     - 170.4 to 242.5, skew 72.2

Setup fails on paths such as ``g_column[0].u_column.round_im_reg`` to
``z_im[6]_reg`` (-56.7 ps on a probe of the same route), whose launch clock
arrives 79 ps after the capture clock. The skew of the lane's tree, 96 ps on
the estimated wires and 106.8 ps on the global routes, is a miss of its own
against the 100 ps from the clock pin to every flop and SRAM that the
requirements allow for the whole design. Both stay open for the ECO stage and
the tree.
