Detector lane
=============

The detector lane, ``detector_lane``, holds the factor memory of a quarter of
the tones and runs the whole detection of one tone: the rotation
``Z = G y``, the K-best search over the eight real levels and the soft bits.
Its arithmetic is the Arithmetic chapter's, bit for bit. Its RTL is in
``rtl/detector_lane``, one module per file.

=================== ================== ====================================================
instance            module             contents
=================== ================== ====================================================
``g_column[c]``     ``lane_column``    two macros of column ``c``, write register, read
                                       capture, one real product a cycle, rounding of Z
``u_i_setup``       ``lane_setup``     parent setup of levels 0, 2, 4 and 6: centre from Z
                                       and the decided symbols, first child, metrics
``u_i_selector``    ``lane_selector``  K-best selection of levels 0, 2, 4 and 6
``u_q_setup``       ``lane_setup``     parent setup of levels 1, 3, 5 and 7
``u_q_selector``    ``lane_selector``  K-best selection of levels 1, 3, 5 and 7
``u_soft``          ``lane_soft``      max-log soft bits and beat packing
``g_context[i]``,   ``lane_delay``     tone constants held until the level that reads them
``u_constants``
=================== ================== ====================================================

The lane's top module holds the port registers, the two-vector buffer, the
frame phase, the root stream, the acknowledge logic and the four-beat output
FIFO with the soft-bit credit.

Frame
-----

The lane works in frames of ``F`` cycles and reads one tone's factors at phase
0 of a frame, when a vector is waiting. ``F`` is 16 at ``K`` = 4, so the lane
takes one tone every 16 cycles. Every unit below is shared by four levels, and
each level passes ``K`` parents through it, so a unit is busy ``4K`` cycles a
tone. Above ``K`` = 4 the frame is ``3K + 12`` cycles (27 at ``K`` = 5, 36 at
``K`` = 8, 48 at ``K`` = 12), the shortest frame in which the four windows of
every unit stay apart (see below).

The whole lane stops while its output FIFO could overflow. Each unit has its
own copy of this hold, with its own copy of the FIFO count, so that no one
register drives every flop. The port registers, the factor writes and the read
capture keep running.

Rotation
--------

A column reads its word in the read cycle, captures the macro output in the
next cycle whatever the hold, and keeps it until the next capture. The word is
safe to use up to phase 16, so every reader of the word takes it by then.

Each complex term ``G[c][i] y[i]`` takes three real products,
``k1 = y_re (g_re + g_im)``, ``k2 = g_re (y_im - y_re)`` and
``k3 = g_im (y_re + y_im)``, with ``re = k1 - k3`` and ``im = k1 + k2``. One
11x13 multiplier per column, split at bit 6 of the sample over two stages,
takes the twelve products of the column in phases 2 to 13.

===== ====================================================================
phase column
===== ====================================================================
0     read (one tone's four words in one cycle)
1     capture of the macro output
2-13  operands: ``k1`` of chains 0 to 3, then ``k2``, then ``k3``
3-14  product halves
4-15  accumulation: ``k1`` into both sums, ``k2`` into Q, ``k3`` off I
12    rounding of the Q sum, held for Z
16    rounding of the I sum and load of Z (phase 0 of the next frame)
===== ====================================================================

The operand and rounding selects are decoded a cycle ahead into registers of
the column, the sample operand from a second copy of the phase, so that no
phase bit fans out across the band.

Tree
----

The I setup unit and the I selector serve the I level of each stream, the Q
unit and the Q selector its Q level. A parent is a record of its metric, its
symbols so far (symbol indices ``u``, five bits a level) and its slot, and a
level passes ``K`` records, one a cycle, the first holding the best path.

I setup unit (6 stages)

- A: the symbol of each decided stream becomes ``a = 2u - (M-1)``, six bits,
  and the twelve real products ``Rp a`` are formed, one complex term a stream
  above (slot ``s`` holds stream ``3 - s``; an unused slot gets ``a`` = 0).
- B: ``C = 2Z - sum Rp x`` and ``c = sat12(C >> 3)``, I and Q part. The Q part
  is handed on with the parent.
- C to F: as the Q unit.

Q setup unit (4 stages), from the centre of the I level

- C: the first child and its distance ``d0``.
- D: ``d0 * d0`` and ``w * d0``.
- E: ``w * d0^2`` in two halves, and the steps of both frontiers.
- F: both frontier metrics, ``(64 D + w d0^2) >> 6`` saturated, and the metric
  of the high frontier.

Selector

Each parent's two frontiers (valid, symbol, metric, step to the next point)
are held in registers. The first child is the low frontier on offer. In each
step a tree over the ``K`` offers takes the smallest metric, the lower slot on
a tie, and the winning parent moves its offered side one point outwards from
its own registers and puts the nearer side on offer, the low one on a tie. A
level's records are written to a staging bank while the previous level
steps, and move to the frontier registers in the cycle after the last one.
Each parent's symbols and centre are written once, into the one of two
payload banks that the level keeps until its last step.

The soft-bit unit scans the final list in metric order and packs one
dimension a cycle into ten soft bits a beat.

Schedule
--------

Cycles are counted from the tone's read. The I level of pair ``i`` (stream
``3 - i``) takes its first parent at ``17 + 20i`` and the Q level at
``28 + 20i``. A level of the I unit takes ``K + 7`` cycles from its first
parent to its first survivor and a level of the Q unit ``K + 5``, so a stream
takes ``2K + 12`` = 20 cycles.

===== ====== ========= ========== ========== ========== =========
level unit   parents   staged     copied     steps      phase of
             enter                                      parents
===== ====== ========= ========== ========== ========== =========
0     I      17-20     22-25      26         27-30      1
1     Q      28-31     31-34      35         36-39      12
2     I      37-40     42-45      46         47-50      5
3     Q      48-51     51-54      55         56-59      0
4     I      57-60     62-65      66         67-70      9
5     Q      68-71     71-74      75         76-79      4
6     I      77-80     82-85      86         87-90      13
7     Q      88-91     91-94      95         96-99      8
soft         97-100
===== ====== ========= ========== ========== ========== =========

The I levels of one tone start at phases 1, 5, 9 and 13, the Q levels at 12,
0, 4 and 8, so the four windows of each unit and each selector fill the frame
without meeting, whichever tones they belong to. The survivors of level 7 go
to the soft-bit unit in the window in which the next root enters the I unit.
The soft bits of a tone leave about 115 cycles after its read.

In general the four windows of a unit start ``2K + 12`` cycles apart modulo
``F``, and they stay apart exactly when every two of them are at least ``K``
cycles apart on the circle of ``F`` cycles. ``F`` is the shortest length of
at least ``max(16, 4K)`` with that property, which gives 16 at ``K`` = 4 and
``3K + 12`` above.

Tone constants
--------------

The level that reads a constant reads it from the last stage of a chain that
moves one stage a frame, at the latest phase that still lets that stage cover
the level's ``K`` reads. Z comes from the column's Z register (cycles 17 to
32), the Rp, weights and level sizes from the captured word and the format
(cycles 2 to 16). At ``K`` = 4:

============================ ======= =========================================
constant                     width   stages
============================ ======= =========================================
Z of streams 3, 2, 1, 0      28      0, 1, 2, 3
Rp of the streams above      24i     2, 3, 4 for pairs 1, 2, 3
weight of streams 3 to 0     8       1, 2, 3, 4
level sizes and shifts       40      6, tapped at 1 to 4 by the I levels and
                                     read at the end by the soft bits
root valid                   1       1
============================ ======= =========================================

The Q level takes its weight and size from the I selector with its parents.

Size and timing
---------------

At ``K`` = 4 the flow's netlist has 58,270 cells and 8,134 flops
(``make -f mk/flow.mk detector_lane-synth``, run ``detector_lane_synth_2``)
against 106,154 cells for the structure with one setup and one selector a
level. Without clock gating the ceiling of 46,000 is not met (see Clock
gating below). By module, each synthesized alone
with the flow's mapping:

================ ====== ======
module           cells  flops
================ ====== ======
I setup unit     10,992 858
I selector       7,077  1,197
soft bits        7,231  708
Q selector       6,907  1,143
Q setup unit     4,097  408
column (each)    4,109  458
================ ====== ======

A flop with an enable maps to a flop and a mux, so the flops account for
about 24,000 of the cells. Each selector holds its frontier registers, the
staging bank and two payload banks.

The stages are too deep for the period. A stage holds about 14 gates at SS,
and the I unit's products, the columns' rounding and product halves, the
selectors' step loop and the soft bits' rounding take 20 to 30. The I unit's
12x6 products, the square and ``w d0`` are each formed in one stage, against
the rule of the Specification chapter (Stage budgets) that splits multipliers
wider than 8x8 over two stages. After bounded
timing repair the placed lane misses by 363 ps, and its global route
overflows by 272 to 337 beside the column-3 macros of the bottom row (runs
``detector_lane_place_5`` to ``detector_lane_groute_7``).

Clock gating
------------

The lane's synthesis gates its clock by enable. Every enable that loads at
least 8 registers gets one ``ICGx1_ASAP7_75t_L`` in place of a mux on each
register. 94 gates serve 7,393 of the 7,793 enabled registers, the largest
of them 969, 853, 512 and 405 registers. Registers that reset with priority
over their enable take the reset into the gate's enable, so that a closed
gate never blocks a reset. The gates' ``SE`` is on ``scan_en``, so every
register shifts. The netlist then has 43,422 logic cells in signoff's count,
which meets the ceiling of 46,000 (run ``detector_lane_synth_3``).

A gate needs its enable before its own clock edge, which comes ahead of its
registers' clock by the depth of the tree below it. The selectors' gates take
their enables from the step loop and are the latest paths of the lane after
the clock tree (-217.8 ps at SS, run ``detector_lane_cts_3``). The tree
builder balances the gated branches only coarsely, so the clock-tree stage
delays early gates to bring the branches together. The sinks then lie within
160 ps at SS, and hold repair takes 7,971 buffers, 7.2% of the cell area.
