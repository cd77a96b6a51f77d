Top clock tree on the QR engine's routed views
==============================================

The QR engine now has a routed final database, so we wrote its hand-off views
(abstract, timing models at SS, TT and FF, netlist, SPEF, GDS) with the
recipe of ``make qr_engine-views`` and took the top through floorplan,
placement and clock tree on them. The lanes stayed on their interim views.
The make target itself was not used, because the generic extension of the
scan stitch changes the stamp of the QR engine's placement and make would
have rebuilt the engine from there.

The routed engine is 114.05 x 116.64 um, where the interim view is 152 x 36
um, with its clock pin in the middle of the south edge as before. The
floorplan places it one channel below the symbol buffer, so it now spans y =
120.7 to 237.3 um and covers the die centre (210.06) by 27 um. The H-tree
script puts its centre buffer in the first free row below the engine's clock
pin, and the centre branch 58 um below that:

.. list-table::
   :header-rows: 1

   * - cell
     - interim QR view (um)
     - routed QR view (um)
   * - ``htree_centre``
     - 232.308, 200.340
     - 232.308, 119.610
   * - ``htree_middle``
     - 232.416, 142.560
     - 232.416, 61.830
   * - QR engine tap
     - 232.416, 177.120
     - 232.416, 96.660
   * - top tap
     - 232.740, 107.730
     - 232.740, 27.000

The lanes' path now runs 90 um further from the centre buffer up to the cross
bar, while the centre branch is unchanged, so the QR engine's and the top's
taps come early. The top's tap stands 27 um from the south edge, far from
most of its sinks, and every subtree below it grows. Tap report at SS, no
derates, estimated parasitics::

  u_lane0/clk                   231.0
  u_qr/clk                      163.3
  u_tap_top.u_buf/Y             151.4
  spread 79.6 ps, pin to tap 151.4 to 231.0 ps
  top sinks 4337 below tap: mean 536.4, 491.3 to 776.3 ps, target 300.0 at SS

.. list-table::
   :header-rows: 1

   * - figure at SS
     - interim QR view (run ``pregel_demod_cts_4``)
     - routed QR view (this run)
   * - placed WNS, TNS (ideal clocks)
     - -16.5 ps, -167.9 ps
     - -50.5 ps, -77.2 ps
   * - tap spread
     - 32.5 ps
     - 79.6 ps
   * - lane pin to tap
     - 205.5 ps
     - 231.0 ps
   * - subtrees below the tap before pads (registers, SRAMs, packet gate,
       factor gate)
     - 314.9, 421.5, 451.1, 307.8 ps
     - 346.4, 503.7, 538.6, 334.3 ps
   * - setup and hold after the tree and repair
     - -93.6 ps, -142.9 ps
     - -276.0 ps, -279.5 ps
   * - hold buffers (stopped at the cap)
     - 3,696
     - 3,714

The H-tree's centre branch was laid out for the flat interim view, whose
clock pin lies 9 um below the die centre. With the routed engine's outline,
the centre buffer and the top's tap must move (for example with the engine
mirrored in y, so that its clock pin faces the centre buffer, and the centre
branch trimmed again on the tap report). That rework was not done in this
run, so the top went on to its route on the interim QR view (run
``pregel_demod_route_7``), and the routed QR engine's views stay unused at
the top. All figures here are estimates on the lanes' interim views.
