Detector lane: registers held inverted
======================================

The kit's scan flops have only a QN output. Synthesis absorbs that
inversion into the logic a flop drives, but where a flop drives another
flop's D pin, a macro pin or a port directly it has to leave an inverter.
The lane's synthesized netlist on main (0e2ac93, run
``detector_lane_polarity_synth_0``) has 52,301 cells and 10,386 flops, and
signoff counts 49,878 logic cells against the ceiling of 46,000. It holds
6,399 inverters, 5,104 of them driven by a flop's QN. A scan of the netlist
(a throwaway script under the build folder, not kept in the repository)
put 4,263 of them between a QN and a flop's D pin, a macro pin or a port.
By destination:

=========================================================== =========
destination                                                 inverters
=========================================================== =========
context chains (``rp_taps``, ``u_z``, ``shared_taps``,      1,300
``u_weight``, ``bits_taps``)
setup record stages and the fields they hand on             1,060
macro write data (``wd_in``) and the column write register  640
selector staging, payload banks and their write registers   630
soft unit (labels, differ flags, tone constants)            206
vector buffer and output FIFO                               196
ports (``out_data`` and others)                             65
others (column ``z``, ``i_bits`` and 12 smaller groups)     166
=========================================================== =========

The QR engine's delay lines had the same problem, and hold every other
stage inverted. The lane now does the same in six steps, each synthesized
with ``make -f mk/flow.mk detector_lane-synth`` and counted with
``signoff run signoff/detector_lane.toml --only size``:

1. Every other stage of ``lane_delay``, the first one inverted (8ea31a4).
2. The column write register (``pending_data_n``), the vector buffer and
   the FIFO (687a4eb).
3. Records of stages a, s, d, e and g in each setup unit (0e4baff).
4. The fields those stages hand on (``pass``, ``symbol``, ``high_valid``)
   and the g stage's metrics and steps (0e4baff).
5. The selectors' payload banks, the soft unit's tone constants, labels and
   first differ flags, and the Q part of each column's Z.
6. The selectors' survivor fields (``out_*_n``), the column write address,
   the soft-bit beat register and the lane's output register
   (``out_data_n``), with the FIFO back to true polarity (0ae4306).

Every reader inverts the register back, so the function is unchanged. After
step 6 the scan finds 135 such inverters left, none in a group of more than
24 (``a_rp`` of the I unit, the column's ``kind_p``, the selectors'
``weight`` and ``span``).

=================== ======= ======= ======= ======= ======= ======= =======
figure              main    1       2       3       4       5       6
=================== ======= ======= ======= ======= ======= ======= =======
cells               52,301  50,274  49,353  49,092  48,626  48,592  47,633
inverters           6,399   5,189   4,281   3,196   2,796   2,592   2,410
flops               10,386  10,386  10,386  10,390  10,390  10,390  10,388
logic cells         49,878  47,878  46,942  46,682  46,221  46,184  45,222
cell area (um2)     7,385   7,269   7,226   7,243   7,225   7,227   7,147
=================== ======= ======= ======= ======= ======= ======= =======

Logic cells are signoff's own count, except for step 2, which is the same
rule (buffers, ties and macros aside) applied to the cell report. Cell area
leaves out the eight macros. Steps 3 and 5 removed 1,085 and 204 inverters
but only 261 and 34 cells, because ABC mapped the adders and compares
around them into more cells (``AND2``, ``AO21`` and ``NAND2`` rose by about
750 at step 3), and step 6 removed 189 inverters and 959 cells. The mapping
moves by a few hundred cells between netlists of the same function, so the
margin of 778 cells below the ceiling rests in part on it::

    pass cells: 45222 cells (at most 46000), buffers and ties aside; 46000 planned
    figures: synth_cells=47625 logic_cells=45222 registers=10388

Lane bench 6 of 6 at ``K`` = 4 after every step and at ``K`` = 8 on the last,
top bench 12 of 12 at 4.000 cycles per tone, four-state reset 8 of 8, top
smoke test and lane hold test pass.

Placement
---------

The last netlist was placed with ``make -f mk/flow.mk detector_lane-place``
(run ``detector_lane_polarity_place_1``). For a comparison in the same flow,
main's RTL was exported to a folder under the build folder and taken
through the same stages (``detector_lane_polarity_place_0``), which
repeats run ``detector_lane_rtl_place_13`` exactly.

======================= ============== ==============
figure                  main 0e2ac93   0ae4306
======================= ============== ==============
placed WNS              -44.4 ps       -4.2 ps
placed TNS              -76.1 ps       -16.6 ps
placed hold             12.4 ps        10.1 ps
placed cells            54,595         50,720
placed area             8,509 um2      8,309 um2
utilization             54.8%          55.0%
global route WNS        -39.0 ps       -33.5 ps
global route TNS        -2.44 ns       -2.33 ns
global route overflow   150            690
======================= ============== ==============

The worst placed path is now the I unit's Rp product, from
``a_symbol_q`` into ``re_im``. The global route fails on its overflow in
both runs, all of it on the read data of the lower macros of columns 2
and 1::

    M2              680991        198391           29.13%             1 /  0 / 450
    M4              683536        116390           17.03%             1 /  0 / 240
    Total          2918462        824561           28.25%             2 /  0 / 690

The placer puts the capture mux of column 2's lower macro east of column
3's macro (sinks at x = 73 to 151 um, median 113 um, against the macro at
55.7 to 72.4 um and column 3's at 82.5 to 99.2 um), so its 128 read-data
nets cross column 3's macro, which blocks M1 to M4. On main the same
sinks sit at a median of 110 um too, but higher (median y of 39 um against
26 um, the macros reach 86 um), and overflow 150. The cause is the
placement of the column logic, not the inverters, and it is left open for
the lane's floorplan and placement settings. Neither the clock tree nor the
detailed route was run.
