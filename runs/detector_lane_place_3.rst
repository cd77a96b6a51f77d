Detector lane: placement of the shared-unit tree
================================================

Four runs of ``make -f mk/flow.mk detector_lane-groute`` on the lane with one
I and one Q setup unit and two selectors (``K`` = 4), at 54% utilization. The
core shrank with the netlist, from 266.1 x 198.7 um to 182.7 x 198.7 um. Each
run took about 8 minutes: synthesis 70 s, power grid 45 s, global placement
30 to 130 s, repair and checks 100 s, global route 90 to 150 s.

======================= ========== ========== ========== ==========
run                     place_3    place_4    place_5    place_6
======================= ========== ========== ========== ==========
commit                  badc625    f1edaed    7e3f8fa    7e3f8fa,
                                              (reach     density 0.56
                                              700)
cells placed            59,407     60,342     60,366     60,471
placed WNS              -728 ps    -655 ps    -363 ps    -707 ps
placed TNS              -1,231 ns  -994 ns    -742 ns    -1,003 ns
timing repair           skipped    skipped    run        skipped
global-route WNS        -857 ps    -695 ps    -408 ps    -741 ps
global-route overflow   576        332        272        364
SLVT share              0%         0%         3.2%       0%
======================= ========== ========== ========== ==========

place_3
-------

The worst path started at a column's phase register and ran through eleven
``BUFx2`` in series, each driving ten loads, into the operand mux::

   g_column[0].u_column.phase[0]_reg/QN      98.5
   _059435_/Y (BUFx2) ... _059444_/Y (BUFx2) 1060.6
   g_column[0].u_column.left_q[10]_reg/D     1615.8   slack -728.2

ABC strings its fanout buffers in series, and the resizer leaves nets of ten
loads alone. The hold enable had the same shape (six buffers in series after
the resizer's own tree), which put about -400 ps on every register of the
pipelines. The overflow lay in the band beside the columns, on nets of
``fac_data_q`` and of the columns' write data: the shared delayed copy of the
beat bus had put two 128-bit buses across the band.

place_4
-------

The operand and rounding selects of each column were decoded a cycle ahead
into registers of the column, the sample operand from a second phase counter,
and every unit took its own copy of the hold with its own copy of the FIFO
count (copies with the same inputs are merged by synthesis). The write
registers went back beside the macros. WNS improved by 73 ps and the overflow
fell to 332, 278 of it on M2 in gcells at x = 80 to 100 um, y = 10 to 60 um,
where the nets of the column-3 macros of the bottom row enter the logic.

place_5
-------

With the worst slack inside 700 ps, timing repair was allowed to run (setting
``repair_reach`` 700). It repaired 101 of 5,065 failing endpoints in three
passes and swapped 2,005 cells to faster flavours::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
      0*| ... | -650.578 |  -415091.5 |  -984872.6 |   5065 | q_symbols[32]_reg/D
   final| ... | -363.037 |  -295254.8 |  -734035.1 |   4995 | u_i_setup.g_centre.re_im[16]_reg/D

After repair the misses are spread over the whole design, within 40 ps of the
worst: the I unit's products and centre (-363 ps), the columns' rounding
(-358 ps) and product halves (-344 ps), the selectors' frontier registers
(-343 ps) and the soft bits' rounding (-334 ps). Every one of these stages
holds 20 to 30 gates against about 14 that fit in 665 ps at SS, so the cause
is the RTL's stage depth. The overflow fell to 272, still beside column 3.

place_6
-------

A placement density of 0.56 instead of 0.60, the placer's suggestion for 90%
use of free space, was tried to spread the cells beside column 3. The
overflow rose to 364 and the worst slack left the repair reach, so the
setting went back to 0.60.

Repeat
------

place_5's settings were run again from a clean chain of stages at c9196f0
(``detector_lane_place_7``). Placement gave -363.2 ps and -741.7 ns again, but
the global route overflowed by 337 instead of 272, 284 of it on M2 in the
same place. The repair's threads leave the placement a little different, and
the overflow moves by about 60 between such runs. The pictures in
``doc/images/detector_lane_placed.png`` and
``doc/images/detector_lane_congestion.png`` are from this run
(``make -f mk/flow.mk detector_lane-images``).

Not met and not run
-------------------

The placed WNS of -363 ps is far from the -47 ps goal, and the global route
overflows (review R1 not met). The build folder holds the database of place_7.
Hold is reported only. Detailed routing, the clock tree and sign-off timing
were not run.
