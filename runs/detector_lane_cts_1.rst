Detector lane: first clock trees
================================

The lane's first clock tree stopped at once on a bracket in the SRAM
clock-pin search of the tree stage, which the QR engine (no SRAM) never
reached::

   Error: cts.tcl, 74 invalid character "]"

With that fixed (run ``detector_lane_cts_1``, ungated netlist of run
``detector_lane_place_8``), the tree was built, but the SRAMs were clocked
up to 428 ps after the clock pin while the flops sat at 238 to 270 ps::

   428.1 source latency g_column[1].u_column.g_bank[1].u_sram.u_ram/clk ^
  -238.0 target latency column_exponent[5]_reg/CLK ^

Cause
-----

Each SRAM clock pin was hung on the leaf buffer nearest to it. Both rows were
mirrored (MY), which keeps the macro's pin order, and the macro's clock,
enable and address pins lie at the top of its pin edge. In the top row they
were therefore 84 um from the band, and the nearest leaf for three of the
four top-row SRAMs was the same buffer in the east logic. Its net ran
across the lane. The late SRAM clock cost hold at every SRAM input, and
hold repair added 6,045 buffers.

Fix
---

- The top row is turned by 180 degrees (R180) and lowered by 0.024 um, so
  that its clock and control pins face the band and stay on the M4 tracks.
- Each SRAM clock pin gets its own BUFx12f, placed at the leaf buffer nearest
  to the pin and fed from the tree net, within 30 um, whose arrival brings
  the pin 40 ps ahead of the registers' mean. One correction step follows
  from the measured arrival. Only nets that reach the clock pin through
  buffers alone are taken, so no SRAM sits behind a clock gate.

Results
-------

============================ ===================== ===================== =====================
after the tree, SS           detector_lane_cts_1   detector_lane_cts_2   detector_lane_cts_3
============================ ===================== ===================== =====================
netlist                      ungated               ungated               gated (94 gates)
commit                       afcd8fc               cf2f770               7143ec4
SRAM clock pins              286 to 428 ps         231 to 295 ps         257 to 375 ps
sinks                        251.5 to 404.2 ps     235.0 to 305.7 ps     204.7 to 337.1 ps
skew at SS / FF              152.7 / 136.4 ps      70.8 / 52.9 ps        132.3 / 82.8 ps
hold buffers (share of area) 6,045 (4.88%)         1,475 (1.24%)         9,521 (8.49%)
hold at SS / FF after repair 18.6 / 3.1 ps         23.0 / 5.4 ps         -5.7 / -8.2 ps
WNS / TNS                    -224.3 ps / -389.7 ns -247.1 ps / -446.6 ns -310.2 ps / -264.0 ns
cells                        67,556                62,871                58,503
============================ ===================== ===================== =====================

The WNS of run ``detector_lane_cts_2`` starts from a placement of -336.7 ps
(against -282.7 ps), since the turned row changes the placement. Its global
route after the tree has no overflow (WNS -370.2 ps, hold +24.3 / +8.9 ps,
1,687 hold buffers). Its detailed route was stopped in the first
optimization pass at 9,464 violations and 16 GB, once the gated netlist had
replaced the ungated one on the main line.

Gated tree
----------

Run ``detector_lane_cts_3`` has the netlist with clock gates at synthesis.
The tree builder balances the 94 gated branches only coarsely: the mean
arrival of a gate's registers ranges from 257.3 to 352.7 ps, while the 741
ungated registers sit at 343.1 ps. That spread, and the SRAM pins fed from
the few ungated nets, took 9,521 hold buffers, and hold repair did not meet
its target.

Of those buffers, 3,555 sat on SI pins and 3,128 in chains behind them: the
chains were stitched by location alone, so nearly every scan link crossed
between two gated branches. Two changes followed, both in run
``detector_lane_cts_4`` (commit 9ef34e9):

- The tree stage puts delay buffers in front of each gate whose registers are
  early against the ungated ones, one first to measure the step and then as
  many as the rest of the gap calls for. Moving the gates' clock inputs to
  later tree nets was tried first, on the database of run
  ``detector_lane_cts_3``, and overshot by up to 90 ps because the chosen
  nets took many gates each.
- Scan chains are stitched clock net by clock net.

================================ ===================== =====================
after the tree, SS               detector_lane_cts_3   detector_lane_cts_4
================================ ===================== =====================
gates delayed (buffers)          0                     41 (49)
gate branch means                257.3 to 352.7 ps     334.5 to 368.2 ps
skew at SS / FF                  132.3 / 82.8 ps       112.2 / 70.0 ps
hold buffers (share of area)     9,521 (8.49%)         4,779 (4.45%)
hold buffers on SI pins          3,555                 540
hold at SS / FF after repair     -5.7 / -8.2 ps        12.7 / -12.4 ps
WNS                              -310.2 ps             -306.2 ps
cells                            58,503                53,839
================================ ===================== =====================

The SRAM clock pins came out at 267.9 to 359.1 ps against 306.7 ps, since
only four ungated leaf nets lie within 30 um of the drivers. The latest of
them gave the worst hold before repair (-65.9 ps at an SRAM write-data pin),
and 441 of the hold buffers drive SRAM inputs.

The 28-cycle stream
-------------------

With the deeper lane (commit 0e2ac93, 10,394 clock sinks) the same stages
give, at SS:

================================ =====================================
run                              result
================================ =====================================
``detector_lane_place_20``       WNS -44.4 ps, TNS -76.1 ps, 54,595 cells
``detector_lane_groute_20``      overflow 151 (150 on M2), review R1 not met
``detector_lane_cts_5``          WNS -3.8 ps, TNS -27.5 ps, hold +16.2 ps
                                 at SS and -2.0 ps at FF, 5,561 hold
                                 buffers (4.41%), skew 137.7 ps at SS
``detector_lane_groute_cts_5``   overflow 129 before hold repair; the
                                 incremental route after it stopped
================================ =====================================

The incremental global route after hold repair stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

so the lane has no routed database at this commit. The SRAM clock pins came
out at 249.6 to 387.2 ps against their target of 301.7 ps. Column 0's two
SRAMs are the late ones (384.5 and 387.2 ps): the tree nets within reach of
the west edge are all late, so their write-data inputs again took hold
buffers. Both the congestion and the SRAM clocks of the west column are
open.
