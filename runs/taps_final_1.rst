H-tree tap report on the final top
==================================

``make handoff-taps`` ran the tap report (``flow/pregel_demod/tap_report.tcl``,
one OpenROAD session a corner, 2 threads) on the final database and SPEF of
run ``pregel_demod_final_6``, as rebuilt in run ``signoff_clean_build_1``,
with the partitions' final views of runs ``detector_lane_eco_6`` and
``qr_engine_final_2``. The three corners took 2 min 11 s together. Arrivals
are extracted, without derates, from the ``clk`` pin. The target reads the
final data as it stands and rebuilds nothing.

The report now has a table of the insertion below every tap. The top's sinks
are its own, and a partition's come from the insertion figures that its
final views were written with (``build/LEVEL/reports/7_views_CORNER_clock.txt``),
counted from the partition's clock pin. The four lanes therefore share one
set of figures. At TT the partitions' typical views are read, where the slow
ones stood in before, which moves the TT spread from 15.2 to 15.5 ps. SS and
FF are as in run ``pregel_demod_final_6``.

Lines at SS::

   tap                      to tap     mean      min      max    to sink
   u_lane0/clk               172.4    277.8    233.3    334.7      507.1
   u_lane1/clk               174.8    277.8    233.3    334.7      509.5
   u_lane2/clk               168.8    277.8    233.3    334.7      503.5
   u_lane3/clk               174.9    277.8    233.3    334.7      509.6
   u_qr/clk                  162.9    293.0    282.2    308.2      471.1
   u_tap_top.u_buf/Y         162.3    298.3    264.7    335.5      497.8
   spread 12.6 ps, pin to tap 162.3 to 174.9 ps
   top sinks 4337 below tap: mean 298.3, 264.7 to 335.5 ps, target 300.0 at SS

All three corners (ps):

================== ====== ====== ====== ====== ====== ====== ======
figure             lane0  lane1  lane2  lane3  QR     top    limit
================== ====== ====== ====== ====== ====== ====== ======
pin to tap, SS     172.4  174.8  168.8  174.9  162.9  162.3  200
pin to tap, TT     141.2  143.3  137.8  143.4  128.6  127.9  200
pin to tap, FF     125.6  127.5  122.2  127.6  110.1  109.2  200
below, SS mean     277.8  277.8  277.8  277.8  293.0  298.3
below, SS min-max  233.3 to 334.7 (lanes)    282.2- 264.7- 330
                                             308.2  335.5
below, TT mean     214.0  214.0  214.0  214.0  220.3  226.9
below, TT min-max  180.6 to 260.1 (lanes)    211.3- 198.3- 330
                                             233.2  264.7
below, FF mean     179.2  179.2  179.2  179.2  179.0  186.3
below, FF min-max  151.3 to 219.1 (lanes)    170.9- 160.6- 330
                                             190.9  225.4
pin to sink, SS    507.1  509.5  503.5  509.6  471.1  497.8  595
================== ====== ====== ====== ====== ====== ====== ======

=========== ============ ================ ==========
corner      tap spread   pin to tap       limit
=========== ============ ================ ==========
SS          12.6 ps      162.3 to 174.9   20, 200
TT          15.5 ps      127.9 to 143.4   20, 200
FF          18.4 ps      109.2 to 127.6   20, 200
=========== ============ ================ ==========

The taps meet both limits at every corner, and the latest sink is 509.6 ps
from the pin at SS. Below the taps, the lanes' latest sink (334.7 ps) and the
top's (335.5 ps) are over the 330 ps limit at SS. Both are known
(``skew_insertion`` in ``signoff/pending``), and the flat run counts the
lanes' from the tap gate's output, which adds the wire to the lane's pin.

Failure on bad inputs
---------------------

``make handoff-taps LANE_VIEWS=build/views/detector_lane/none`` stops before
any session with ``FAIL taps: missing build/views/detector_lane/none_tt.lib``
and exit status 2 from make. A copy of the lane's SS insertion figures with
the value of ``insertion_ss_max_ps`` deleted, given by
``HANDOFF_PARTITION_BUILD=build/handoff/bad``, stops the SS session after
36 s with ``Error: tap_report.tcl, 119 no insertion_ss_max_ps in
build/handoff/bad/detector_lane/reports/7_views_ss_clock.txt``, and make fails
with exit status 2. That session leaves a partial ``taps_SS.txt``, so the
target was run again on the real files, with the figures above.
The first version of the table failed the same way on the real files, through
a pattern that Tcl's substitution had spoiled, before the fix.
