Clean build 3: stopped in the QR engine's first ECO round
=========================================================

``make -j2 signoff TOP_THREADS=8`` in a clean clone of commit 12ca763 (the
lane's new third ECO round, the top's 15 ps ECO margin), with its build folder
empty, started at 21:42.

The placement of the lane repeated that of run ``signoff_clean_build_2`` byte
for byte, and its tree stage did not (hold at SS +11.0 ps against +9.6 ps,
54,073 cells against 54,061), so the tree stage's order dependence is not
confined to the QR engine.

The lane's first ECO round ended clean::

   eco: before setup_ss_ps -50.6, hold_ff_ps -7.9, max_slew_violations 127
   eco: cells added 579, resized 127, nets rerouted 4669
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

The QR engine's first ECO round routes the touched nets with the other wires
in place. Its detailed route went 582, 90, 54, 21 markers and then stayed at
20 for the remaining passes of 64. The markers::

   17 metal spacing, 1 short, 2 recheck
   clknet_2_*_clk (root nets of the tree) beside VDD or VSS                      4
   clock_delay_net_* beside clock_delay_* cells, VDD or a signal net            12
   net3042 beside VSS, and net3041 (recheck)                                      3
   net:_07638_ and net:_10353_ on M3 at (41.36, 83.61), a short                   1

All 16 clock nets there carry the tree's double-spacing rule (``CTS_NDR_0``,
on 11 nets of the QR engine).

The new retry then took the wires off the nets those markers name and routed
again. From the same guides the router laid the same wires, and the first
retry ended at the same 20 markers, place for place. The second retry would
have done the same, and the round would have handed the short on to the
later rounds, so the build was stopped at 23:55 while the lane's second round
was running.

Fixes in the next commit:

- The clock nets' double spacing is taken off in every round that keeps the
  clock wires, the QR engine's included. Sixteen of the 20 markers involve
  it.
- The retry also routes again the signal nets of every cell within 1 um of a
  marker (2 um the second time), so that the router gets room: 420 nets
  around the QR engine's 20 markers.

Not run: everything after the QR engine's first round and the lane's second.
