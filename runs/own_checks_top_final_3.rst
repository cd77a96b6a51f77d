Flat timing and clock skew on the top of run pregel_demod_final_3
=================================================================

The flat timing script now reads the top's SDC as the flow and sign-off do
after the tree (``clock_tree_built`` set), so that the port budgets count
from the registers' mean clock arrival. Before, they counted from the ideal
edge while the registers were clocked 390 to 650 ps later, and every port
failed by the tree's insertion (run ``own_checks_final``). Both scripts ran
on the top's final netlist and SPEF of run ``pregel_demod_final_3``, the
lane's of run ``detector_lane_final_noeco`` (no ECO) and the QR engine's of
run ``qr_engine_tree_1``, by hand with the make target's variables.

Flat timing, worst slack by the level that holds the endpoint:

================== ============ ============ ============
level              setup SS     hold SS      hold FF
================== ============ ============ ============
top                +7.2 ps      -80.4 ps     -57.4 ps
each lane          -51.0 ps     -1.5 ps      -32.4 ps
QR engine          +5.6 ps      +26.8 ps     n/a
lanes into the top +265.9 ps    -80.4 ps     -37.1 ps
================== ============ ============ ============

The top's setup now reads what sign-off reads (+7.2 ps at SS). The lanes'
own misses are those of the lane without its ECO. The hold misses at the top
are paths from the lanes' output registers into the return channel's
registers (``u_lane3/out_data_n[17]_reg`` to
``u_channel_lane3.return_data[17]``), launched from the lane's early sinks
(246 ps below the lane's clock pin against a mean near 285 ps) and caught by
the top's late ones. The top's sign-off run times the same paths through the
lane's Liberty model and finds no hold miss there, so the model is
optimistic for hold on these outputs by up to 80 ps at SS. The cause is not
yet found.

Clock skew and insertion from the clk pin, extracted, without derates:

====== ========= ========= ============ ============= ============
corner insertion skew      tap spread   pin to tap    below a tap
====== ========= ========= ============ ============= ============
SS     650.6 ps  178.6 ps  17.1 ps      248.4 ps      411.8 ps
TT     505.1 ps  135.4 ps  14.9 ps      193.7 ps      320.1 ps
FF     421.7 ps  114.7 ps  12.9 ps      160.7 ps      268.7 ps
====== ========= ========= ============ ============= ============

Limits: insertion 595 ps, skew 100 ps, spread 20 ps, pin to tap 200 ps,
below a tap 330 ps. The flat netlist gives the lane taps 243 to 248 ps at SS,
while the top's own tap report, which reads the lane's Liberty for the clock
pin's load, gives 276 to 282 ps. The window below the taps (182.5 ps at SS)
is set by the top's sinks (289.7 to 411.8 ps) and the lane's (229.3 to
333.3 ps).
