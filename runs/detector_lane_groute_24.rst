Detector lane: macro pin logic at the channel mouths
=====================================================

The lane's global route overflowed by 690 on M2 and M4 (run
``detector_lane_polarity_groute_1``). The router's congestion report puts
every overflowed gcell over a macro, with capacity 0, on the read data of the
bottom bank of column 2::

   violation type: Horizontal congestion
     srcs: net:g_column\[2\].u_column.g_bank\[0\].u_sram.rdata\[64\]
     comment: capacity:0 usage:1 overflow:1
     bbox = (83.7900, 63.2700) - (84.3600, 63.8400) on Layer -

That gcell lies over column 3's bottom macro (x 82.5 to 99.2 um). The read
pins of column 2 sit at its channel, and the placer had put their capture
logic east of column 3. A net whose box lies over a macro is routed straight
across it, and the router's later passes did not move it off.

Four trials
-----------

========================== ================================================
trial                      global route
========================== ================================================
banks turned so that their overflow 1,082 (M2 883): column 2's capture
read data faces the band    logic stays east of column 3 (run
(bottom R180, top MY)       ``detector_lane_groute_24``)
each column's whole logic  overflow 88,201: synthesis merges the columns'
moved into the band beside equal registers (vector, phase, bank select)
its column                 into column 0's copy, which then pulled all four
                           columns' nets to column 0 (run
                           ``detector_lane_groute_25``, placed -85.4 ps)
word registers and their   overflow 3,293, now on column 3's own read data:
selects moved into the     the box reached 8 um over the macro, and nets
band from 8 um west of the from the pins to cells under the macro crossed it
pin edge                   (run ``detector_lane_groute_26``)
every cell on a bank's     **overflow 0**, placed WNS -7.8 ps, TNS -68.5 ps,
signal pins, and the word  utilization 54.9% (run
registers they feed, moved ``detector_lane_groute_27``)
into the band between the
pin edge and the next
column, then placed again
========================== ================================================

The kept fix is ``flow/detector_lane/global_place_hook.tcl``. After the first
global placement it takes, for each column, the cells on the data, address
and enable pins of both banks (not the clock pins, which the tree stage
drives) and the word registers that they feed: 512 cells and 112 um2 per
column. It spreads them in their order over the band between the pin edge and
the next column (9 um by 29 um), holds them, places the rest again, and then
releases them to detailed placement and repair. The banks keep their
orientation, with the clock and address pins next to the band.

====================== ======================== ==========================
figure                 before (``polarity_      after (``groute_27``)
                       groute_1``)
====================== ======================== ==========================
overflow               690 (M2 450, M4 240)     0
placed WNS / TNS       -4.2 ps / -16.6 ps       -7.8 ps / -68.5 ps
global route WNS       not read                 -45.9 ps (before the tree)
global placement       about 110 s              188 s (two passes)
cells                  50,720                   50,356
====================== ======================== ==========================

The same run showed that the scan enable tree gave each buffer the name of
the net that it drives (insert_buffer takes the net name for both), so that
the netlist held an instance and a wire of one name, and the sign-off
command's Yosys stopped on it::

   ERROR: Cannot add cell `\scan_enable_0_01' because a signal with the same
   name was already created

The placement stage now renames those nets. With it, the sign-off command's
``rtl`` check passes on the placed lane (612 of 32,433 points on random
cycles).

After the tree
--------------

The tree stage on this placement reads -3.3 ps of setup and +27.0 and
+4.6 ps of hold at SS and FF after its repair, with 4,481 hold buffers
(3.69% of the area), sinks at 253.4 to 349.5 ps at SS and the SRAM clock pins
at 284.7 to 303.5 ps against their 296.3 ps target (run
``detector_lane_cts_6``, placement parasitics). The global route after the
tree overflowed by 62 at column 2's channel mouth (x 70 to 80 um, y 80 to
110 um), on that column's write data and the new hold buffers' nets. On the
routed wires the SRAM clock net of column 2's bank 1 took a detour of about
215 um on M4 and M5, and its pin came 78 ps later at FF than on the
estimate::

   46.3    7.9   23.4  175.4 ^ sram_clock_22763/Y (BUFx12f_ASAP7_75t_L)
          334.1  147.8  323.3 ^ g_column[2].u_column.g_bank[1].u_sram.u_ram/clk
                                 -98.3   slack (VIOLATED)

The hold repair then put buffers into the same crowded mouth, and the
incremental route stopped with GRT-0232 (run ``detector_lane_groute_cts_6``).
Two trials followed, neither kept:

- With the SRAM clock nets allowed on M2 to M5 (clock layers M4 to M5 in
  the flow), the same tree's global route still detoured that net (166 um)
  and read -60.4 ps of hold at FF on the bank's write data (probe on the
  database of run ``detector_lane_cts_6``, no repair).
- With only the read-data cells moved to the mouths, the placed lane's global
  route overflowed by 121 (run ``detector_lane_groute_28``), so the write
  data, address and enable cells belong at the mouths too.

The mouths must take the tree's SRAM drivers and the hold buffers as well.
Not tried yet: a soft blockage over the rest of each mouth's band for the
tree's repairs, SRAM clock drivers placed beside their pins, and the hold
buffers of the write data put on the shared net before the bank split, as
review R10 asks.
