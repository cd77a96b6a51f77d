Top level routed with the rebuilt clock tree, and its first full sign-off run
=============================================================================

The top was routed again from the clock tree of run ``pregel_demod_clock_2``
(a builder buffer every 50 um, heavy nets split, one H-tree centre buffer per
branch), placed on the lane's placement views and the QR engine's final views
as before. The global route had no overflow. The detailed route ended with 0
markers after 46 passes (7,520, 944, 571, 18, then 3 for 41 passes), in 1 h
18 min at a peak of 9.8 GB on four threads.

The ECO stage between fill and final had not finished when the sign-off run
had to start, so the final stage was run on the filled database (the ECO's
input linked in its place, in a scratch build folder), and the GDS was merged
with the lane's GDS of run ``detector_lane_final_noeco`` and the QR engine's
of run ``qr_engine_tree_1``. The sign-off run read those partitions' final
views. ``make`` would run the ECO stage and then the final stage, so this is
not the database that ``make top-final`` builds.

Clock taps, extracted, without derates:

====== ============ ============= ======================================
corner tap spread   pin to tap    top sinks below the tap (mean, range)
====== ============ ============= ======================================
SS     7.4 ps       230.8-238.1   320.0 ps, 288.9-415.9 ps
TT     5.5 ps       178.1-183.6   235.2 ps, 207.8-313.9 ps
FF     7.2 ps       144.8-152.0   186.8 ps, 162.0-255.8 ps
====== ============ ============= ======================================

Before the rebuilt tree (run ``pregel_demod_close_route``) the spread was
14.5 ps at SS, pin to tap 228.4 to 242.9 ps and the sinks 344.7 ps below the
tap. Five register clock pins still exceed 60 ps of slew (87.3 ps at SS).

The flow's final figures on the flow's tree views of the lane: functional
setup -35.2 ps at SS, hold +19.5 ps at SS and +0.8 ps at FF.

Sign-off run ``build/signoff/pregel_demod`` (1 h 10 min at ``-j 4``, both modes, partitions as their
final views; excerpt in ``pregel_demod_final_2_signoff.txt``). Passed: size,
design, structure, bench, coverage, mutants, grid, placement, routing,
parasitics, corners, sdc, constrained, exceptions. Open or failed:

- gatesim, power and IR did not run, because the top's netlists carry its
  bus ports split into single bits (``\hest_data[0]``) where the RTL has
  buses. ``splitnets -ports`` in the top's synthesis script does it; the
  partitions keep their buses. The fix is a new synthesis of the top.
- slack: setup -35.2 ps at SS (u_merger.g_lane[2].u_fifo.read_select[0] to
  u_llr_output.llr_data[20], 29 endpoints), hold -11.4 ps at SS (scan_in[20]
  to u_channel_lane2.return_data[32]/SI, one endpoint)
- clocks: port skew 87.0 ps at SS against 47.1 on one of 315 port registers
  (u_llr_output.spare_valid), clock slew 85.1 ps at TT on 5 of 4,596 pins
- electrical: 8 pins over the slew limit at SS (worst 412.6 ps), and 41 ports
  that meet logic with no buffer between (llr_ready, scan_in, ...)
- LVS: 3 shorts, one of them between u_lane2's inside and
  u_estimate.hest_data_q[56], and 1,624 n-well islands without a tap
- macros: the lane's final LEF differs from the placement abstract that the
  layout was made with in 11 places, all of them obstructions (LVTN, LVTP,
  RVTN, RVTP, SLVTN and others)
- DRC on 491 of 2,451 windows: 96 markers of M4.S.2 (M4 spacing, near
  336.8, 255.2 um) and 4 of M6.W.3 (M6 width, near 363.1, 243.5 um)
- levels: the lane's run does not pass, so the top stays open
- record: no recorded figures
- crossings: 177 crossings were not listed; with the six entries now in the
  configuration the check passes (run ``pregel_demod_crossings_1``)
- equiv and rtl: passed, failing only on pending rows that had gone stale
