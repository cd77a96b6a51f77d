Top on the partitions' real outlines
====================================

The top was taken from floorplan to clock tree on the lane's abstract written
from its placed database (183.168 x 203.04 um, every pin on the east edge)
and on the routed QR engine's views (114.05 x 116.64 um). The lane's timing
views come from its placement with ideal clocks, so every timing figure here
is an estimate. Global and detailed route were not run.

Floorplan
---------

The floorplan scripts derive the die from the abstracts, so no size was typed
in. The die is 562.14 x 426.06 um, a ratio of 1.32. Channels: 10.00 um at the
west and east edges, 11.91 um between lanes and spine, 11.35 um at the waist,
11.90 um between the symbol buffer and the QR engine, 4.28 and 4.34 um at the
north and south edges. The QR engine is 38 um narrower than the spine, so
30.9 um remain on each side of it between the engine and the lanes. That
space belongs to the top's logic region of the spine, but by the channel
rule it counts as a channel wider than 12 um.

Placement reads -50.5 ps (TNS -127.7 ps) at SS with ideal clocks. The worst
paths run from the west port registers (``u_buffer.rx_valid_ready``,
``u_buffer.rx_valid_q``) into the symbol buffer and back to ``rx_ready``, about
200 um of repeated wire in each direction, because the lanes are 48 um wider
than the stand-in.

Clock tree
----------

The die centre lies over the QR engine. The centre buffer now stands below
the engine, its wire to the cross bar runs over the engine on M7, and the
middle branch goes down a column of its own to a buffer near the south edge
and back up to the engine's gate and the top's tap. The H-tree's nets and
cells are dont_touch. The first tree put repeaters into them
(``repair_clock_nets``), and with dont_touch set the repair stopped with::

  [ERROR RSZ-3006] Failed to insert buffer before loads for net clk_htree_centre

so its length limit is now set just above the H-tree's longest driver-to-load
distance (170 um). The lane's placement views had 917 fF on their clk pin
(every sink of the unbuilt tree), which put 3.1 ns on the lane tap gates. The
copy made by ``tree_view.tcl`` gives the pin the routed QR engine's 0.885 fF
and moves the clk arcs by the common insertion of 300 ps at SS (165 ps at FF).

Tap report at SS, no derates, placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - middle buffer BUFx12f (``pregel_demod_real_cts_1``)
     - BUFx8 (``pregel_demod_real_cts_2``)
   * - lane taps
     - 292.4 to 293.4
     - 291.7 to 292.7
   * - QR engine tap
     - 241.2
     - 262.7
   * - top tap
     - 260.9
     - 284.5
   * - spread at SS, TT, FF
     - 52.2, 43.5, 37.6
     - 30.0, 29.6, 28.2
   * - top's sinks below the tap, mean at SS
     - 430.5
     - 430.5

The middle branch has about 50 um less wire and half the load of a lane
branch, so a weaker middle buffer holds its taps back. Placed estimates of
the H-tree read 20 to 30% above the extracted figures in earlier runs, so the
pin-to-tap figure (292.7 ps against 200) and the spread must be judged after
extraction.

After the tree and its repair the top reads -123.3 ps of setup (``llr_ready``
into the output stage) and -101.0 ps of hold (``hest_data`` into the west port
registers), and the hold repair stopped at its cap of 3,822 buffers. The
packet gate's west-edge sinks are 507.5 ps below the tap against 424.4 ps
inside, and the top's subtrees are padded to 432 ps against the common 300
ps, so every lane and QR engine output reaches a top register clocked about
130 ps late.

Not run
-------

The global route (with slew repair on the routes, for the ``SE`` pins), the
detailed route, extraction and the final tap report were not run. A global
route was started and stopped at once.
