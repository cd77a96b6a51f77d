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
tone. Above ``K`` = 4 the frame is the shortest in which the four windows of
every unit stay apart (24 cycles at ``K`` = 5, 44 at ``K`` = 8, 56 at ``K`` =
12, see below).

The whole lane stops while its output FIFO could overflow. Each unit has its
own copy of this hold, with its own copy of the FIFO count, so that no one
register drives every flop. The port registers, the factor writes and the read
capture keep running. The soft-bit beat is registered before the FIFO, so a
beat pushed in the cycle in which the hold is decided lands one cycle later
and can take the fourth entry. The hold acts once the count would pass 2, and
the FIFO then holds at most four beats.

The read of a tone is decided a cycle ahead into a register, from the next
values of the hold, the phase and the vector count, because it drives the
enables and addresses of all eight macros.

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
2-13  operands: ``k2`` of chains 0 to 3, then ``k1``, then ``k3``
3-14  product halves
4-15  accumulation: ``k2`` into Q, ``k1`` into both sums, ``k3`` off I
12    shift of the Q sum, held for Z
16    shift of the I sum and load of Z (phase 0 of the next frame)
===== ====================================================================

The first ``k2`` starts the Q sum and the first ``k1`` the I sum, each from
half of the rounding step ``2^(S+3)`` (nothing when ``S = -3``), so the Z
stage only shifts by ``S + 3``, which the factor word carries, and
saturates. The half and the four sums
``g_re + g_im`` of ``k1`` are formed from the captured word into registers of
the column, which are ready from phase 3. This is why ``k1`` is not issued
first. Each update adds the two product halves in one sum.

The operand and rounding selects are decoded a cycle ahead into registers of
the column, the sample operand from a second copy of the phase, so that no
phase bit fans out across the band.

Tree
----

The I setup unit and the I selector serve the I level of each stream, the Q
unit and the Q selector its Q level. A parent is a record of its metric, its
symbols so far (symbol indices ``u``, five bits a level) and its slot, and a
level passes ``K`` records, one a cycle, the first holding the best path.

I setup unit (10 stages)

- R: the parent record as it arrives.
- A: the level sizes, weight and Rp of the level pair, and the symbol of each
  decided stream as ``a = 2u - (M-1)``, six bits (slot ``s`` holds stream
  ``3 - s``, an unused slot gets ``a`` = 0).
- P: the twelve real products ``Rp a``, one complex term a stream above.
- S: ``C = 2Z - sum Rp x``, I and Q part.
- B: ``c = sat12(C >> 3)``. The Q part is handed on with the parent.
- D to G: as the Q unit.

Q setup unit (6 stages), from the centre of the I level

- R: the parent record as it arrives.
- D: the first child and its distance ``d0``.
- H: ``d0 * d0`` and ``w * d0`` by halves of ``d0``
  (``d0 = 64 dh + dl``, ``dl`` the six low bits).
- E: the sums of the halves.
- F: ``w * d0^2`` by halves of ``w``, each as four shifted rows, and the steps
  of both frontiers.
- G: both frontier metrics, ``(64 D + w d0^2) >> 6`` saturated, and the metric
  of the high frontier.

Every multiplier is then at most 13 by 7 bits, or four rows.

Selector

Each parent keeps the side on offer and the other side in registers: valid,
symbol, metric and step to the next point, and for the offered side also its
metric one point further out. The first child is the low side on offer. In
each step every pair of the ``K`` offers is compared at once, and the
smallest metric wins, the lower slot on a tie. The winning parent moves its
offered side one point outwards, which only shifts registers. The further
metric becomes the metric, and the next one is the further metric plus the
step and ``32 w`` in one saturated sum. If the other side is now nearer, the
low one winning a tie, the two sides swap, and the new offer's further metric
is its metric plus its step. Both outcomes are formed beside the compares, so
the step loop holds one compare, the take decode and one register enable.
Each parent keeps its own copy of the weight beside its adders.

A level's records are written to a staging bank while the previous level
steps, and move to the frontier registers in the cycle after the last one.
Each parent's symbols and centre are written once, into the one of two
payload banks. The winner of a step is registered with its symbol, and its
payload is read from the bank in the next cycle, straight into the next
unit's input register, so that the offer compares do not also drive the
payload select. Every payload write waits a cycle in a register, so that a
level keeps its bank until the cycle after its last step, when the level two
ahead has begun to load the same bank.

The soft-bit unit scans the final list in metric order and packs one
dimension a cycle into ten soft bits a beat. Each soft bit is rounded in two
steps: the difference is shifted to one bit above the rounding point, with a
flag for the bits below, and then halved, rounded and saturated. The width
and values of the next dimension are picked a cycle ahead, because the values
hold still from the end of the scan to the end of the packing.

Schedule
--------

Cycles are counted from the tone's read. The I level of pair ``i`` (stream
``3 - i``) takes its first parent at ``14 + 28i`` and the Q level at
``30 + 28i``. A level of the I unit takes ``K + 12`` cycles from its first
parent to its first survivor and a level of the Q unit ``K + 8``, so a stream
takes ``2K + 20`` = 28 cycles.

===== ====== ========= ========== ========== ========== =========
level unit   parents   staged     copied     steps      phase of
             enter                                      parents
===== ====== ========= ========== ========== ========== =========
0     I      14-17     24-27      28         29-32      14
1     Q      30-33     36-39      40         41-44      14
2     I      42-45     52-55      56         57-60      10
3     Q      58-61     64-67      68         69-72      10
4     I      70-73     80-83      84         85-88      6
5     Q      86-89     92-95      96         97-100     6
6     I      98-101    108-111    112        113-116    2
7     Q      114-117   120-123    124        125-128    2
soft         126-129
===== ====== ========= ========== ========== ========== =========

The I levels of one tone start at phases 14, 10, 6 and 2, and so do the Q
levels, so the four windows of each unit and each selector fill the frame
without meeting, whichever tones they belong to. The survivors of level 7 go
to the soft-bit unit in the window in which the next root enters the I unit.

In general the four windows of a unit start ``2K + 20`` cycles apart modulo
``F``, and they stay apart exactly when every two of them are at least ``K``
cycles apart on the circle of ``F`` cycles. ``F`` is the shortest length of
at least ``max(16, 4K)`` with that property. At ``K`` = 4 a stream of 20 or 28
cycles gives 16. Any length in between gives a longer frame, so the stages
were added eight at a time, five in the I unit and three in the Q unit.

Tone constants
--------------

The level that reads a constant reads it from the last stage of a chain that
moves one stage a frame, at the latest phase that still lets that stage cover
the level's ``K`` reads. The I unit reads the level sizes, weight and Rp one
cycle after a parent enters and Z three cycles after. Z comes from the
column's Z register (cycles 17 to 32), Rp and the level sizes from the
captured word and the format (cycles 2 to 16), and the weights from their
scaled copies (cycles 5 to 16). The weights are scaled in three steps after
the capture: the exponents of the streams in use, their differences to the
largest, and the shift. At ``K`` = 4:

============================ ======= =========================================
constant                     width   stages
============================ ======= =========================================
Z of streams 3, 2, 1, 0      28      0, 1, 3, 5
Rp of the streams above      24i     2, 4, 6 for pairs 1, 2, 3
weight of streams 3 to 0     8       1, 2, 4, 6
level sizes and shifts       40      8, tapped at 1, 4 and 6 by pairs 0, 2
                                     and 3 and read at the end by the soft
                                     bits
level sizes of pair 1        24      2
root valid                   1       1
============================ ======= =========================================

The Q level takes its weight and size from the I selector with its parents.

Size and timing
---------------

At ``K`` = 4 the flow's netlist has 68,064 cells and 10,386 flops (run
``detector_lane_rtl_place_12``), against 58,864 cells and 8,134 flops before
the stream went to 28 cycles (run ``detector_lane_place_8``). With clock gating
at synthesis the same RTL counted 49,878 logic cells in signoff's count,
against 43,422 for the 20-cycle stream (run ``detector_lane_rtl_place_13``),
over the ceiling of 46,000 (review L4). With the inverted registers below
it counts 45,222 (run ``detector_lane_polarity_synth_6``). By module, each
synthesized alone with the flow's synthesis script before that change:

================ ====== ======
module           cells  flops
================ ====== ======
I setup unit     13,271 1,537
I selector       8,560  1,323
Q selector       8,388  1,268
soft bits        7,244  816
Q setup unit     5,650  815
column (each)    4,284  521
================ ====== ======

A flop with an enable maps to a flop and a mux, or to a flop behind a clock
gate. The context chains hold 1,397 flops, against 969 with the 20-cycle
stream, because the later levels read their constants more frames after the
read. Each selector holds its frontier registers, the staging bank and two
payload banks.

The kit's scan flops have only a QN output, so a flop that drives another
flop's D pin, a macro pin or a port directly needs an inverter, which
synthesis cannot absorb into logic. The lane had 4,263 of them. We hold one
register of each such link inverted, so that the link maps to a plain
QN-to-D connection:

- every other stage of each context chain, starting with the first
- the column write register (``pending_data_n``, ``pending_address_n``)
  and the Q part of Z
- the vector buffer, the soft-bit beat register and the output register
  (``out_data_n``)
- stages a, s, d, e and g of each setup unit, with the fields they hand on
- the selectors' payload banks and survivor fields (``out_*_n``)
- the soft unit's tone constants, held labels and first differ flags

A register holding its bits inverted has the suffix ``_n`` or is marked
at its declaration, and every reader inverts it back. This took the
netlist from 52,301 to 47,633 cells and the inverters from 6,399 to 2,410
(run ``detector_lane_polarity_synth_6``). The margin of 778 cells is in
the range by which ABC's mapping moves between netlists of the same
function.

A stage now holds at most one multiplier of 13 by 7 bits or four shifted
rows, one adder with its saturation, or one 20-bit compare with the register
enables behind it. Placed with bounded timing repair and without clock gating, the lane
misses by 57.8 ps (run ``detector_lane_rtl_place_12``), on the I unit's
centre sum and on ``scan_en``. Between runs whose netlists differ in a few
hundred cells the worst group changes and the WNS moves by up to 70 ps (53 to
125 ps in runs ``detector_lane_rtl_place_4`` to
``detector_lane_rtl_place_10``), because synthesis maps to a delay target of
700 ps. A 20-bit compare or an 11-bit adder that meets it unplaced is mapped
as a chain, and the wires and fanout of the placed lane add 100 to 300 ps to
it. With clock gating, the ``scan_en`` tree by location and routability-driven
placement, the same RTL places at -44.4 ps with 14 failing
endpoints, the worst the capture of a macro's read data into a column's word
register (run ``detector_lane_rtl_place_13``, an estimate because of the
typical-only SRAM view). The record of runs ``detector_lane_rtl_place_1`` to
``detector_lane_rtl_place_13`` gives the paths and the changes that removed
the longer ones.

With the inverted registers the lane places at -4.2 ps and -16.6 ps TNS,
worst on the I unit's Rp products (run ``detector_lane_polarity_place_1``).
Its global route overflowed by 690 on the read data of the lower macros of
columns 2 and 1, whose capture logic the placer put east of column 3's
macro, so that the read-data nets crossed a macro that blocks M1 to M4 (run
``detector_lane_polarity_groute_1``). The cells on the banks' signal pins
are now placed at each column's channel mouth before a second global
placement, and the global route has no overflow at a placed WNS of -7.8 ps
(run ``detector_lane_groute_27``, record ``detector_lane_groute_24``).

Clock gating
------------

The lane's synthesis gates its clock by enable. Every enable that loads at
least 8 registers gets one ``ICGx1_ASAP7_75t_L`` in place of a mux on each
register. 94 gates serve 7,393 of the 7,793 enabled registers, the largest
of them 969, 853, 512 and 405 registers. Registers that reset with priority
over their enable take the reset into the gate's enable, so that a closed
gate never blocks a reset. The gates' ``SE`` is on ``scan_en``, so every
register shifts. With the 20-cycle stream the netlist had 43,422 logic
cells in signoff's count (run ``detector_lane_synth_3``), and with the 28-cycle
stream it has 49,878 (run ``detector_lane_rtl_place_13``).

A gate needs its enable before its own clock edge, which comes ahead of its
registers' clock by the depth of the tree below it. The selectors' gates take
their enables from the step loop.
The tree builder balances the gated branches only coarsely, so the clock-tree
stage delays early gates to bring the branches together (Partition
floorplans chapter, Clock tree and routing). On the 28-cycle stream, before the registers were held inverted,
the branch means then lay within 327 to 354 ps at SS and hold repair took
5,561 buffers, 4.4% of the cell area (run ``detector_lane_cts_5``).
