Shift-mode timing behind the clock gates
========================================

The shift sign-off mode held ``scan_en`` and ``test_mode`` at 1 by case
analysis. Both reach the ``SE`` pin of every clock gate: at the top through
``scan_en | test_mode`` on the five tap gates and the two group gates, and in
the lane through ``scan_en`` on its 90 leaf gates. The kit's ICG has a
falling-edge arc from ``CLK`` to ``GCLK`` under the condition ``ENA + !ENA SE``
next to a rising arc without one. With ``SE`` at 1 that condition is true, and
OpenSTA then disables the rising arc as the default one, so no rising edge
reaches a register behind the gate. ``report_disabled_edges`` lists the arc
as ``u_icg CLK GCLK constant SE=1`` in a probe of one gate, and
``check_setup`` still sees a clock on the clock pins behind it and reports
only unconstrained endpoints.

We ran OpenSTA and OpenROAD at SS and FF with ideal clocks on the synthesized
netlists (``make detector_lane-synth qr_engine-synth top-synth``, the top with
the partitions' stand-in views) and, since scan is inserted in the layout, on
the scan-stitched placements (``make detector_lane-global-place
detector_lane-place qr_engine-place`` and ``make top-place TOP_THREADS=2``).
A script outside the repository counted the registers whose clock pin gets no
rising edge and those with no finite setup or hold slack on any data pin, and
the ``SE`` pins with a check. It was seen to fail on the old constraints of a
one-gate probe and to pass on the new ones.

The same probe on a register behind a lane gate, reached by a chain hop from
another gated group::

   shift, old: report_checks -to buffer[229]_reg/SI -> No paths found.
   shift, new: buffer[229]_reg/SI  setup 9883.99 (MET)  hold 40.37 (MET)

Fix
---

The shift mode leaves ``scan_en`` and ``test_mode`` free with the tester's
input delays. The gates then keep their arcs and their insertion delay in the
clock paths, and the mode times the chains, the capture paths at 10 ns and
the ``scan_en`` tree to every ``SE`` pin. At the top, ``scan_en`` and
``test_mode`` also get a delay against ``pclk``, since they reach the ``pclk``
registers. Under ``test_mode`` the reset synchronizers are bypassed, so the
shift SDC times ``rst_n`` and ``presetn`` as inputs of their own clocks,
without the hold cuts whose reason was the synchronizer, and the reset
crossings are listed for ``func`` alone.

Results
-------

Registers without a rising clock edge, and those without a setup or a hold
check, at SS (FF gave the same counts). The partitions count as registers at
the top:

================================ ======== ============== ============ ========
netlist                          flops    shift, old     shift, new   func
================================ ======== ============== ============ ========
top, synthesized                 4,596    3,652, 3,661   0, 5         0, 7
top, placed and stitched         4,596    3,652, 3,652   0, 0         0, 0
lane, synthesized                10,384   0, 6           0, 6         0, 6
lane, placed and stitched        10,384   9,252, 9,252   0, 0         0, 0
QR engine, synthesized           9,018    0, 37          0, 37        0, 37
QR engine, placed and stitched   9,018    0, 0           0, 0         0, 0
================================ ======== ============== ============ ========

The synthesized lane has no scan yet and its gates' ``SE`` pins are tied low,
so it shows no difference. The 6 lane and 37 QR registers hold constants and
have no check in any mode. On the synthesized top, whose flops have no ``SI``
yet, the first stages of the five handshake synchronizers have no hold check
in the new shift mode, as in func, because the hold between the clocks is
cut. The old mode also cut the hold of ``reset_core_n`` and the reset
synchronizers' first stages through the bypass. ``SE`` pins with setup and
hold checks in shift:

================================ ============== ==============
netlist                          old            new
================================ ============== ==============
top, placed: flops, gates        0, 0           4,596, 7
lane, placed: flops, gates       0, 0           10,384, 90
QR engine, placed: flops         0              9,018
================================ ============== ==============

``check_setup`` on the old shift mode reported 6,039 unconstrained endpoints
on the placed top, 16,576 on the placed lane and 2,392 on the synthesized top,
and none on the new one. The shift view SDC that ``flow/common/view_sdc.tcl``
writes gave the lane the same counts as the sign-off files.

Worst shift slack of the new mode, ideal clocks, before the tree and hold
repair, indicative only. The partitions' placements (``make qr_engine-place
detector_lane-place``) carry placement parasitics, the top's none:

=========================== ===================== ================================
netlist                     setup                 hold
=========================== ===================== ================================
top, placed, SS             +4,358.4 ps (``SE``)  +13.9 ps
top, placed, FF             +4,481.9 ps           -6.1 ps (SRAM input, as in func)
lane, placed, SS            +2,972.9 ps (``SE``)  +20.3 ps
lane, placed, FF            +3,160.7 ps (``SE``)  -7.8 ps (SRAM input, as in func)
QR engine, placed, SS       +2,800.6 ps (``SE``)  +34.1 ps
QR engine, placed, FF       +3,109.9 ps (``SE``)  +14.0 ps
=========================== ===================== ================================

The lane's SRAM input at -7.8 ps is driven by ``pending_data_n[62]``, a
register behind a gate, which the old mode did not time (it read +4.2 ps at
FF elsewhere). SRAM input hold is repaired after the tree. The lane's global placement has no ``scan_en``
tree yet, so its ``SE`` setup there is not a figure.

``signoff run --early`` passed ``sdc``, ``constrained`` and ``exceptions`` on
both forms of the constraints. On the global placements it counted 44,050
timed endpoints in the lane with the old mode and 54,524 with the new one, and
36,294 and 45,312 in the QR engine. On the placed
top the exceptions went from 22 to 15 and the excepted endpoints from 1,026
to 10,117, most of them the ``SE`` pins under the bound between the clocks,
which the delay against their own clock times.

Open
----

- Nothing here was routed or extracted. Shift hold from ``rst_n``,
  ``presetn``, ``scan_en`` and ``test_mode`` into the ``pclk`` registers was
  never repaired by the flow, whose SDC cuts the first two and bounds the
  others across the clocks, so it must be read in the next full sign-off run.
- The crossings check was not run, because it needs a final netlist.
