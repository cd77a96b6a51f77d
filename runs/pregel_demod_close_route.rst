Top routed on the partitions' real outlines
===========================================

Run ``pregel_demod_close_route`` took the top from the tree of run
``pregel_demod_close_cts`` through ``make top-groute``, ``top-detail-route``,
``top-final``, ``top-final-taps``, ``top-gds-abstract`` and ``top-image`` on
four threads. It is the first route of the top on the lane's placement
abstract (183.168 x 203.04 um) and the routed QR engine's views. The lane's
timing views come from its placement with ideal clocks and the SRAMs have a
typical view only, so every timing figure is an estimate. The GDS is the
abstract form, because the lane has no GDS.

Global route
------------

The global route needed 24 of its 30 extra iterations and then had no
overflow. The repair on the global routes added 992 hold buffers and ended
with hold met at FF (+10.0 ps). The stage took 11 min 37 s::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  Total         13236810        876763            6.62%             0 /  0 /  0
  [INFO RSZ-0032] Inserted 992 hold buffers.

Usage was 10.9% on M2, 5.1% on M6 and 1.3% on M7. The flow's worst setup
(-116.3 ps) is ``test_mode`` into the lane tap gates' clock gating check,
which exists only in the flow, where ``test_mode`` is left free. Sign-off
holds it at 0 in the functional mode. The worst functional path read -60.6
ps, from ``u_estimate.est_data[112]`` into the QR engine through 12 hold
buffers, so we routed.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 8,514
     - 26 min 18 s
   * - 1
     - 1,294
     - 28 min 17 s
   * - 2
     - 808
     - 6 min 6 s
   * - 3, 4
     - 8, 0
     - about 3 min

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 04:07:55, elapsed time = 01:03:39, memory = 6952.59 (MB), peak = 8125.39 (MB)

The first pass ended with about half the markers of run ``pregel_demod_route_7``
(15,700), most of them ``eolKeepOut`` and re-checks on M2, and with 2,600 fewer
hold buffers in the west edge channel.

The fill stage found the H-tree's five buffers with open supply pins, since
``global_connect`` skips dont_touch instances and the H-tree sets that mark
before any supply is joined. The stage now lifts the mark around
``global_connect``::

  supply pins joined on 5 dont_touch instances

Final timing
------------

SPEF extracted once and read for each corner, 5% OCV:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, TNS, functional mode (ps)
     - -30.1, -258.4
     - +108.5, 0
   * - hold WNS (ps)
     - +13.0
     - -29.4
   * - design area, utilization
     - 186,903 um2, 78%
     -

- The worst setup path is ``u_estimate.est_data[112]`` into the QR engine
  (-30.1 ps) through 12 hold buffers, then ``llr_ready`` and the merger into
  the output stage (-21.6 to -11.2 ps) and the buffer's read register into the
  dispatcher (-14.6 ps).
- The worst hold paths at FF run from the lane 2 channel registers into the
  merger and between ``sram_wdata`` registers (-29.4 to -22.8 ps). They are
  paths inside the packet gate's inside tree, across its weak stage.
- 46 pins break the 320 ps slew limit, 38 of them in the top's tree: the
  inputs of the packet gate's leaf buffers behind the stage that drives 32 of
  them (up to 430 ps).

Taps on the extracted wires
---------------------------

.. list-table::
   :header-rows: 1

   * - figure (ps, no derates)
     - SS
     - TT
     - FF
     - limit
   * - tap spread
     - 14.5
     - 21.1
     - 22.4
     - 20 at SS
   * - pin to tap
     - 228.4 to 242.9
     - 165.8 to 186.8
     - 130.5 to 152.9
     - 200
   * - top's sinks below the tap, mean
     - 344.7
     - 260.2
     - 213.3
     - target 300 at SS
   * - top's sinks below the tap, range
     - 252.8 to 454.3
     - 200.7 to 368.5
     - 155.6 to 319.9
     - target +- 25

Extraction moved the taps 50 to 60 ps earlier than the placed estimate (288.7
to 293.4 ps) and spread them from 4.7 to 14.5 ps at SS. The spread still
meets 20 ps at SS, but the pin-to-tap limit is missed by 43 ps, and the top's
sinks are 45 ps above the common target on average, with the packet gate's
inside tree spread over 174 ps by its weak stage.

Not run
-------

The scripted ECO (``make top-eco``) was not run, because the sign-off run of
the final database took the remaining time. Its targets would be the
``est_data`` hold buffers and the hold paths across the weak stage, and the
tree with 50 um buffer spacing (run ``pregel_demod_close_tree_try_4``) removes
the cause of the second. The full GDS needs the lane's GDS.

Sign-off checks on the final database
-------------------------------------

After the route the QR engine's final views (same abstract, new Liberty and
SPEF) replaced the earlier ones under ``build/views/qr_engine``, and the
top's checks that need neither a full GDS nor a simulation ran on
``6_final.odb`` (``signoff run signoff/pregel_demod.toml --only
placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,size,structure
--out build/signoff/pregel_demod.close -j 4``, 24 min)::

  PASS  constrained  19 of 19 items passed, 1461 s
  PASS  exceptions   3 of 3 items passed, 1461 s
  PASS  sdc          21 of 21 items passed, 1461 s
  fail setup/func/SS: -2.5746 ns (at least 0), u_lane2/out_data[1] to u_channel_lane2.return_data[1]$_DFF_P_/D
  fail slew/func/SS: 40 pins over; worst u_tap_lane2.u_icg/GCLK 7.262 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.097716 ns (at most 0.04705), u_channel_lane2.return_data[32]$_DFF_P_/CLK

- size, placement, macros, grid, routing, antenna, corners and parasitics
  passed, so their rows left the pending list (the grid passes because the
  fill stage now joins the H-tree buffers' supply pins).
- slack and electrical are dominated by the lane's placement views. Their
  clk pin carries the load of the lane's unbuilt tree (917 fF) and their arcs
  have ideal clocks, so each lane gate sees a 7 ns edge. The flow reads the
  same views through ``tree_view.tcl``, which sign-off does not, so these
  figures say nothing about the top until the lane has routed views.
- clocks fails on the packet gate's inside tree: one channel register 97.7 ps
  from the mean arrival of the port registers (47.1 ps allowed) and clock
  slew up to 215.7 ps at TT.
- structure lists a constant output (``apb_prdata[31]``) and 22 unread inputs
  (among them ``rx_data[127:108]``, which the interface ignores) that have no
  ``[[allow]]`` entry with a reason yet.

Not run: the function group, equiv, rtl, crossings, power, ir, drc, lvs and
the project checks. drc and lvs need the lane's GDS, power and ir a workload
simulation of the final netlist.
