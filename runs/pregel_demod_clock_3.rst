Top clock: pin-to-tap path and the top's own tree
==================================================

We rebuilt the top's tree stage on the placement of the top build at commit
04a790b (the lane's and the QR engine's final views, whole bus ports and port
buffers), by hand with ``OUT_DIR`` set to one folder for each try and three
threads. Run ``pregel_demod_clock_3_base`` is the tree of that build made by
the scripts of the same commit. The kept tree was built again by ``make
top-cts top-taps`` (three threads, 867 s) with the same figures. The stage
delays of the routed top come from
the detailed route and SPEF of run ``pregel_demod_final_2``. Every tree-stage
figure rests on placement or global-route parasitics and the typical-only
SRAM model, so it is an estimate. Nothing here was detail-routed or
extracted.

Pin to tap
----------

Extracted stage delays from the clk pin to ``u_lane0/clk`` at SS on the routed
top, without derates::

  htree_root/A       4.8   slew  18.6
  htree_root/Y      34.5   slew  18.7   BUFx16f, trunk 124.5 um on M5
  htree_centre/A    58.8   slew  80.6
  htree_centre/Y   107.3   slew  33.1   BUFx16f, 82.2 um M6 and 87.2 um M7
  htree_west/A     130.1   slew  78.1
  htree_west/Y     183.0   slew  53.5   BUFx12f, two risers of 114 um on M7
  u_tap_lane0/CLK  198.3   slew  70.0
  u_lane0/clk      235.8   slew  19.7   ICGx2

The wire from the pin to the lane tap is 408 um, exactly the Manhattan
distance, so the path has no detour. The cells took 168.4 ps of the 235.6 ps
and the wires 67.2 ps. Each buffer drives 120 to 230 um of wire and sees 70 to
80 ps of slew at its input, which is what makes a BUFx16f take 48.5 ps at SS.
Two further findings:

- The trunk is guided on M7 (126.5 um of M7 guides) but the detailed router
  drew it on M5 in single width (2,363 ohm, 19 ohm/um), beside the clk pin's
  own M7 stack. On M7 it would carry about 1,560 ohm.
- The extraction rules hold one width per layer, so the H-tree's double width
  gains no resistance in the SPEF (1,419 ohm for 114 um of M7). Only the double
  spacing shows, as 0.110 fF/um against 0.176 for M6 in the placement
  estimate.

On the new placement the lane's final view loads its clk pin with 13.6 fF
(the QR engine's 0.9 fF), and the ICGx2 lane gates took 59 ps there against
30 ps at the QR engine (LVT, try 1). The lane taps read 309.1 ps and the QR engine's 271.0
ps in the placement estimate, a spread of 38.1 ps.

Fix on the path:

- Every cell from the pin to the lane taps is SLVT, the five tap gates are
  ICGx4 (SLVT) and the top's tap a BUFx6f (SLVT). The middle branch (its
  centre buffer and BUFx4) stays LVT to hold the QR engine and the top to the
  lanes. Eleven cells are SLVT.
- Cell swaps on the routed top's SPEF at SS: every H-tree cell and gate in
  LVT gave 184.6 to 189.5 ps (from 230.8 to 238.1). BUFx16f lane branches added
  0.4 ps, BUFx24 branches 4.9 ps, a BUFx24 root 4.0 ps and BUFx24 centre
  buffers 6.0 ps, because a larger input loads the wire ahead of it.
- Tap gate sizes on the tree of try 1 at SS (placement, LVT): lanes 245.9 ps
  with ICGx2, 237.8 with ICGx3, 235.1 with ICGx4. A larger middle buffer
  (BUFx6f, BUFx8) put the QR engine and the top 40 ps ahead of the lanes.
- On the tree of try 4 (LVT, calibrated estimate below) SLVT on the lane
  branches and gates alone gave 187.0 to 190.7 ps, SLVT everywhere 162.2 to
  176.5 ps (spread 14.3), and SLVT everywhere but the middle branch 175.6 to
  179.8 ps (spread 4.2, 2.8 and 7.6 ps at SS, TT and FF), which was kept.

Placement estimate of clock wires
---------------------------------

The tree stage estimated clock wires on M6 (11.9 ohm/um, 0.176 fF/um). On
the routed top the SPEF gives 0.132 fF/um on the clock nets above the leaves
(7,226 um, 80% on M6 and M7) and 0.155 fF/um on the leaf nets. The tap
report on the routed top's placement, against its SPEF at SS:

.. list-table::
   :header-rows: 1

   * - estimate
     - pin to tap (ps)
     - top sinks below the tap, mean and range (ps)
   * - M6
     - 264.3 to 275.8 (run ``pregel_demod_clock_2``)
     - 337.8, 310.7 to 449.9
   * - M6 resistance, 0.132 fF/um
     - 228.3 to 240.6
     - 311.6, 288.7 to 413.8
   * - M6 resistance, 0.115 fF/um
     - 216.6 to 228.8
     - 303.8, 279.9 to 403.3
   * - 30 ohm/um, 0.140 fF/um
     - 322.1 to 334.9
     - 372.9, 332.0 to 504.8
   * - global route
     - 219.0 to 233.7
     - 342.1, 314.1 to 464.9
   * - extracted
     - 230.8 to 238.1
     - 320.0, 288.9 to 415.9

The tree stage and the tap report now take M6's resistance with 0.132 fF/um,
the figure measured, not one fitted to the result. The pads are judged on
this estimate, which reads the top's sinks about 8 ps early.

Top's own tree
--------------

On the base tree the packet gate's inside tree (3,144 sinks) was rooted by the
builder at the middle of its sinks over the QR engine's north edge, 123 um
from the tap. Its registers east of the engine, 100 um from the tap, were
reached over about 330 um of tree, and the waist registers near the west die
edge through a 200 um repeated wire from the spine. On the routed top::

  u_estimate.est_data[119]/CLK       415.9 ps at (18.7, 208.2)
    clock_split_5       (287.7, 124.5)  out  86.9   123 um to the builder's root
    clkbuf_0            (284.6, 243.8)  out 139.9
    clkbuf_8_8__f       (202.1, 230.8)  out 301.7
    wire3144            (155.2, 216.5)  out 350.5   137 um
    clock_part_17       ( 27.5, 212.2)  out 414.5

Fix below the tap:

- Each subtree root drives one split buffer for each region that holds some
  of its sinks: north, south, west and east of the QR engine, and the outer
  half of each lane's width (die edge and the far end of a waist channel).
  Try 1 sent every sink beyond the spine to the edge trees, and the waist
  registers near the spine were then reached from the die edge (381.3 ps).
- The builder's buffers, the split, part and pad buffers and the group gates
  are LVT.
- Pads never overshoot the level, and the split buffer's size (BUFx16f down
  to BUFx5) trims the rest. A second trim between each cell's neighbours
  catches the siblings that moved when a root's input load changed.
- A register alone on a net far from its driver gets a buffer beside it. The
  east edge's ``llr_valid`` had 142 um of wire after two repeaters (136.4 ps of
  slew at SS, 197.0 ps on global routes).
- A builder's leaf net that is cut into parts is replaced by copies of its
  leaf buffer, one at each part's centre and fed from the leaf's input. A
  buffer below the leaf had put those sinks one stage late, and they formed
  the north tree's tail (up to 343.6 ps, try 5).

Tries
-----

All on the same placement, at SS without derates. Tries 1 to 3 use the M6
estimate, tries 4 and 5 the calibrated one.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - pin to tap (ps)
     - tap spread SS, TT, FF (ps)
     - top sinks mean, range (ps)
     - within 25 ps of 300
     - register clock slew at TT, pins over 60 ps
   * - ``pregel_demod_clock_3_base``
     - none
     - 271.0 to 309.1
     - 38.1, 30.1, 26.5
     - 341.8, 316.1 to 426.7
     - 1,626
     - 213.5, 10
   * - ``pregel_demod_clock_3_try_1``
     - LVT path, ICGx2, regions beyond the spine
     - 213.6 to 245.9
     - 32.3, 26.3, 24.1
     - 382.3, 363.1 to 456.3
     - 0
     - 134.1, 1
   * - ``pregel_demod_clock_3_try_2``
     - ICGx4 gates, waist split by halves, LVT tree buffers
     - 217.3 to 235.1
     - 17.8, 17.4, 18.0
     - 300.8, 282.5 to 351.8
     - 4,252
     - 134.1, 1
   * - ``pregel_demod_clock_3_try_3``
     - pad trim, lone far sinks, LVT pads
     - 217.3 to 235.1
     - 17.7, 17.4, 18.0
     - 294.4, 275.8 to 352.5
     - 4,312
     - 24.4, 0
   * - ``pregel_demod_clock_3_try_4``
     - calibrated estimate, second trim
     - 190.3 to 205.6
     - 15.3, 14.5, 14.6
     - 296.8, 280.3 to 343.9
     - 4,319
     - 24.4, 0
   * - ``pregel_demod_clock_3_try_5``
     - SLVT path, LVT middle branch
     - 175.6 to 179.8
     - 4.2, 2.8, 7.6
     - 296.5, 280.0 to 343.6
     - 4,319
     - 24.4, 0
   * - ``pregel_demod_clock_3_try_6``
     - leaf copies, trims repeated while off by 2 ps
     - 175.6 to 179.8
     - 4.2, 2.8, 7.6
     - 294.1, 280.5 to 324.7
     - 4,337
     - 24.4, 0
   * - ``pregel_demod_clock_3``
     - leaf copies, one second trim as in try 5
     - 175.6 to 179.8
     - 4.2, 2.8, 7.6
     - 293.6, 279.9 to 324.7
     - 4,337
     - 24.4, 0

Try 6 repeated the trim, but each weaker split buffer lightened its gate's
load and sped its siblings, so five roots ran down to BUFx5 and still fell 6
to 17 ps short. It was rejected for the stage time (1,420 s) with no gain
over the single second trim.

Results
-------

Base and kept trees on the same estimate (M6 resistance, 0.132 fF/um), at SS
without derates unless marked:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pregel_demod_clock_3_base``
     - ``pregel_demod_clock_3``
   * - pin to tap (ps)
     - 237.0 to 272.7
     - 175.6 to 179.8
   * - pin to tap on global routes (ps)
     - not run
     - 165.6 to 171.8
   * - tap spread SS, TT, FF (ps)
     - 35.6, 27.2, 23.3
     - 4.2, 2.8, 7.6
   * - top sinks below the tap, mean and range (ps)
     - 315.6, 290.3 to 401.4
     - 293.6, 279.9 to 324.7
   * - the same on global routes (ps)
     - not run
     - 318.8, 297.7 to 367.5
   * - top sinks within 25 ps of 300
     - 3,158 of 4,337
     - 4,337
   * - register clock-pin slew at TT, pins over 60 ps
     - 213.5 ps, 10
     - 24.4 ps, 0
   * - flow setup after repair, WNS and TNS (ps)
     - -57.8, -112.9
     - -146.2, -845.1
   * - worst functional path (ps)
     - -57.8 (``llr_ready`` to ``llr_valid``)
     - -0.1 (the same)
   * - hold at FF after repair, hold buffers
     - +10.0 ps, 2,144
     - +10.0 ps, 1,406

The kept tree's worst flow paths run from ``test_mode`` into the clock gating
checks of the tap gates (down to -146.2 ps) and group gates. These checks
exist only in the flow, which leaves ``test_mode`` free, and they grew because the gates now see the clock about 100 ps earlier than before
while the port's delay counts from the registers' mean arrival. The tree
stage took 820 s against 312 s without the trims (try 2), because every trim
step estimates the parasitics of the whole design again.

The global route reads the top's sinks 25 ps later than the tree stage's
estimate, and 3,121 of them within 25 ps of 300. On the routed top of run
``pregel_demod_final_2`` it read them 22 ps above extraction, and the
calibrated estimate 8 ps below, so both place the extracted mean near 300 ps.
The global-route figures also spread the trees more (302.8 to 332.6 ps by
subtree). Which estimate holds for each subtree is open until the top is
routed with this tree.

Not run or open
---------------

- No detailed route or extraction of this tree. Every figure here is an
  estimate on the typical-only SRAM model.
- The trunk's drift onto M5 in the detailed route was not addressed, because
  it happens in the router. It costs roughly 8 ps of wire and some slew.
- The two register trees beside the QR engine (71 sinks each) stay at 283 to
  285 ps, because their split buffers reached the weakest trim cell. One more
  pad would bring them to the level.
- The lane's clk pin of 13.6 fF belongs to the lane's own view. A smaller
  pin load would let the lane gates and branches go back to LVT.
- Sign-off's port-skew check was not run on this tree.
