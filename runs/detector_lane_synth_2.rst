Detector lane: synthesis of the shared-unit tree
================================================

Synthesis of the lane RTL with ``make -f mk/flow.mk detector_lane-synth`` at
``K`` = 4, after the tree search was folded onto one I setup unit, one Q setup
unit and two selectors that each serve four levels (Detector lane chapter).
Each synthesis took 65 to 78 s.

The first netlist of the new structure (commit b8e8792)::

    59248 1.86E+04 cells
     8192 2.39E+03   DFFHQNx1_ASAP7_75t_L
        8  1.1E+04   fakeram_256x128

The flops by register group, counted from the netlist's register names, put
the Q levels' tone constants at 416 flops in chains of their own, the level
sizes at 24 bits in every chain although each level reads a few of them, and
the soft bits' final values at 240 flops that only copied the scan registers.
We then handed the Q level its weight and size through the I selector, ran
the sizes and shifts in one chain tapped by every I level and read at its end
by the soft bits, packed the soft bits from the scan registers in place, and
let each column round its Q and I sums through one shifter (commit badc625)::

    57477 1.83E+04 cells
     7563 2.21E+03   DFFHQNx1_ASAP7_75t_L

That commit also shared one delayed copy of the factor beat bus among the
columns instead of their write registers. The first placement showed that it
put two 128-bit buses across the band (``detector_lane_place_3``), so the
write registers went back to the columns. With the column selects and the
hold copies of that record (commit f1edaed)::

    58270 1.85E+04 cells
     8134 2.37E+03   DFFHQNx1_ASAP7_75t_L

======================== ============= ============= ============= =============
figure                   9a9b606       b8e8792       badc625       f1edaed
======================== ============= ============= ============= =============
cells                    106,154       59,248        57,477        58,270
flops                    15,303        8,192         7,563         8,134
======================== ============= ============= ============= =============

The ceiling of 46,000 cells is not met. The modules alone, synthesized with
the flow's mapping at f1edaed, are the I setup unit (10,992 cells), the two
selectors (7,077 and 6,907), the soft bits (7,231), the Q setup unit (4,097)
and each column (4,109). Flops with an enable map to a flop and a mux, about
three cells, and the 8,134 flops account for about 24,000 cells. Each
selector holds about 1,150 flops: the frontier registers, the staging bank
and two payload banks. A further cut needs a structure with less state per
parent, which was not tried in this run.

Bit-exactness was checked on each commit with the lane bench
(``tests/unit/detector_lane/run.sh``, 6 of 6 at ``K`` = 4, and 21 of 21 at
``K`` = 5, 6, 8 and 12 on b8e8792) and the top bench (12 of 12, 4.000 cycles
per tone).

The lane size script (``tests/unit/detector_lane/size.sh 4 8`` at 15ff23e,
rows ``detector_lane_size_k4`` and ``detector_lane_size_k8``) gives 52,547
cells and 8,128 flops at ``K`` = 4 and 61,651 cells and 9,683 flops at ``K`` =
8, with worst unplaced slacks of -735 ps and -1,231 ps. At ``K`` = 8 the offer
tree of the selectors is one level deeper.
