Detector lane: the long paths of the RTL
========================================

Runs of ``make -f mk/flow.mk detector_lane-place`` at ``K`` = 4 with the flow,
settings and constraints of main at 8e05bc7 (no timing-driven global placement,
density 0.60, timing repair of 2% of the failing endpoints in three passes).
The starting point is ``detector_lane_place_8`` (RTL 95acb03): 58,864
synthesized cells, placed WNS -282.7 ps, spread over the columns' rounding,
the selectors' step loop, the I unit's products and centre, the square and
``w d0`` of both setup units, and the frontier sums. Each run took 7 to 9
minutes: synthesis 63 to 73 s, power grid 45 to 54 s, global placement 29 to
53 s, repair and checks 146 to 316 s.

================= ========= =========== =========== =========== ===========
run               place_8   rtl_place_1 rtl_place_2 rtl_place_3 rtl_place_4
================= ========= =========== =========== =========== ===========
RTL               95acb03   selector    stream 28   6b90b9a     326f7dc
                            (first)
synthesized cells 58,864    62,371      67,725      67,108      67,031
flops             8,134     8,258       9,769       9,788       9,926
placed cells      60,906    64,375      69,775      69,165      69,062
WNS before repair           -685.6 ps   -419.7 ps   -415.2 ps   -369.3 ps
placed WNS        -282.7 ps -399.3 ps   -119.8 ps   -113.3 ps   -53.1 ps
placed TNS        -451.9 ns -774.8 ns   -127.2 ns   -45.5 ns    -8.2 ns
failing endpoints           5,490       2,861       1,661       467
worst hold        +12.4 ps  +12.4 ps    +12.4 ps    +12.4 ps    +12.4 ps
================= ========= =========== =========== =========== ===========

================= =========== =========== =========== =========== ============
run               rtl_place_5 rtl_place_6 rtl_place_7 rtl_place_8 rtl_place_10
================= =========== =========== =========== =========== ============
RTL               03d1eac     Rp by       2ce836d     84f9247     bc8b1a8
                              slot
synthesized cells 67,677      67,766      67,607      67,523      68,455
flops             10,034      10,034      10,037      10,101      10,358
placed cells      69,709      69,791      69,645      69,583      70,503
WNS before repair -585.8 ps   -600.3 ps   -354.9 ps   -370.6 ps   -338.8 ps
placed WNS        -86.5 ps    -78.0 ps    -75.8 ps    -125.3 ps   -96.4 ps
placed TNS        -14.7 ns    -34.3 ns    -10.3 ns    -60.4 ns    -42.7 ns
failing endpoints 580         1,196       475         1,300       1,274
worst hold        +12.5 ps    +12.4 ps    +12.5 ps    +12.4 ps    +12.4 ps
================= =========== =========== =========== =========== ============

The failing endpoints are those of the last line of ``repair_timing``. The
WNS before repair often sits on scan-enable pins of flops, before the repair
has sized the ``scan_en`` tree, so it does not follow the RTL.

rtl_place_1
-----------

The selector kept each parent's offered side one point further out in a
register, so that a take no longer adds before the next compare, and compared
every pair of offers at once. The columns started their sums from the
rounding half, and the frontier products took the parent metric as a row.
Every group of paths got worse, the ones that the change did not touch too::

       0* | ... | -685.586 |  -250376.2 | -1074191.6 |   5506 | u_q_selector.low_step\[29\]_reg/D
    final | ... | -396.765 |  -198297.7 |  -766758.8 |   5490 | u_i_setup.g_centre.re_im\[33\]_reg/D

The worst paths were the I unit's products from ``q_level`` (-399 ps against
-276 ps in place_8) and ``scan_en`` into the columns (-357 ps against -195
ps). The selector grew by 2,059 cells, most of them in the side selects that
``low_first`` drove: ABC strung five ``BUFx2`` in series on it, each of ten
loads. The selector was rewritten so that each parent keeps the offered side
and the other side in registers of their own, which the compares read
without a select (commit 0dc77c7, 60,815 cells).

rtl_place_2
-----------

At ``K`` = 4 the frame stays at 16 cycles only for a stream of 20 or 28
cycles (review L3), so the setup units were deepened by eight stages at
once: an input register in each, and in the I unit the symbol select, the
products, the centre sum and the quantization in stages of their own, the
square and ``w d0`` by halves of ``d0``, ``w d0^2`` by halves of ``w``, and
the frontier sums registered. The context chains grew by 512 flops, because
the later levels read their constants more frames after the read. The root
moved from cycle 17 to 14, which the later read of Z allows and which saves
84 of those flops. WNS came to -119.8 ps::

       0* | ... | -419.714 |   -44713.4 |  -594118.4 |   6076 | g_context\[3\].u_weight.in\[1\]_reg/D
    final | ... | -115.520 |   -18531.2 |  -127419.4 |   2861 | u_q_setup.f_product_low\[27\]_reg/D

The worst groups were now the Booth products of ``w d0^2`` (-120 ps), the
weight scaling (-115 ps), the I unit's products and centre sum (-106 ps) and
the Q selector's take (-104 ps).

rtl_place_3
-----------

The products by halves of ``w`` became four shifted rows each, which mapped
to two carry-save levels and one adder, and the weights were scaled over two
cycles. The lane came out 617 cells smaller. WNS -113.3 ps, TNS down
from -127.2 to -45.5 ns. The worst path now ran from the Q selector's weight
register through its fanout to all four parents' step sums::

     5   120   120 v u_q_selector.weight[3]_reg/QN (SDFHx1_ASAP7_75t_L)
    10    87   207 v _113489_/Y (BUFx2_ASAP7_75t_L)
     5   144   351 ^ _113495_/Y (INVx1_ASAP7_75t_R)
     ...
               -113   slack (VIOLATED)

followed by the weight scaling (-111 ps) and the factor read into the macro
enables (-109 ps), where the read decode drove all eight macros through
``OR3x1`` and ``INVx1`` cells of 257 and 263 ps on long wires.

rtl_place_4
-----------

The read is decided a cycle ahead into a register, the soft-bit beat is
registered before the output FIFO (which takes the push off the hold and lets
the FIFO fill its fourth entry), the weights are scaled in three cycles, and
each selector parent keeps its own copy of the weight (an invalid parent's
copy is 0, so that synthesis cannot merge the copies). WNS -53.1 ps, TNS
-8.2 ns, 532 failing endpoints::

    final | ... |  -48.890 |    -2904.4 |    -7379.4 |    467 | u_i_selector.offer_metric\[75\]_reg/D

The worst path was the I selector's take: the offer compare (330 ps), the
winner and the take decode, then nine levels of enables and side selects.
The soft bits' rounding (-46 ps) and packing (-45 ps) came next.

rtl_place_5 and rtl_place_6
---------------------------

Each side's next contents are now chosen beside the compares, so that a take
only enables the registers, the soft bits round in two steps, and the packed
dimension is picked a cycle ahead. Those groups left the list, but the I
unit's products from the pair register came out worst at -86.5 ps, a stage
that the change did not touch. Its pair bits, merged by synthesis with the
record's level, drove the Rp selects through a chain of buffers::

     5    92    92 v u_i_setup.g_centre.a[70]_reg/QN (SDFHx1_ASAP7_75t_L)
    10    54   145 v _087486_/Y (BUFx2_ASAP7_75t_L)
    10    46   192 v _087487_/Y (BUFx3_ASAP7_75t_L)
     2    39   230 v _089292_/Y (AND2x2_ASAP7_75t_L)
     3    58   288 ^ _089293_/Y (AOI21x1_ASAP7_75t_R)
    10    67   356 ^ _089294_/Y (BUFx2_ASAP7_75t_L)
     1    59   415 ^ _091179_/Y (AO22x1_ASAP7_75t_R)
     ...
               -78   slack (VIOLATED)

rtl_place_6 selected Rp by slot (slot 2 needs no select) and read -78.0 ps on the
same path, with the I selector's payload read at -77.6 ps.

rtl_place_7 and rtl_place_8
---------------------------

The slot selects became one-hot registers of their own, and the selector
picks no parent when no offer is valid, which removes a select from the
survivor's payload read (rtl_place_7, -75.8 ps, worst on the columns' operand
sum and on the decode of the rounding half). The rounding half was then
decoded into a register (rtl_place_8). That netlist placed at -125.3 ps, with
the Q selector's take and payload read worst. Its offer compare was mapped
as a chain of ten cells::

     6   118   118 ^ u_q_selector.offer_metric[61]_reg/QN (SDFHx1_ASAP7_75t_L)
     3    57   175 v _110052_/Y (INVx1_ASAP7_75t_R)
     1    54   229 v _110056_/Y (MAJx2_ASAP7_75t_R)
     ...
    10    95   691 ^ _110253_/Y (NAND2x1_ASAP7_75t_L)
    10    77   768 ^ _114324_/Y (BUFx2_ASAP7_75t_L)
     1    74   842 ^ _114500_/Y (OA222x2_ASAP7_75t_R)
     ...
              -125   slack (VIOLATED)

ABC maps to the flow's delay target of 700 ps, so a compare or an adder that
meets it unplaced is mapped as a chain, and what the placed lane adds in wire
and fanout then decides the slack. The spread between rtl_place_4 and
rtl_place_8, -53 to -125 ps, is larger than what the changes between them
could move:
paths of -50 to -125 ps come and go between netlists that differ in a few
hundred cells.

rtl_place_9, a lower synthesis target
-------------------------------------

The RTL of rtl_place_8 was run once more in a scratch copy of the flow with the
synthesis delay target at 550 ps instead of 700 ps, to see how much of the
spread is mapping. The branch keeps the flow's settings as they are. The
netlist came out with the same cell count, and the paths of the selectors
left the list::

    final | ... |  -84.452 |    -1331.6 |    -8491.7 |    385 | g_column\[0\].u_column.left_q\[9\]_reg/D

================= =========== ===========
figure            rtl_place_8 rtl_place_9
================= =========== ===========
synthesis target  700 ps      550 ps
synthesized cells 67,523      67,523
placed WNS        -125.3 ps   -89.9 ps
placed TNS        -60.4 ns    -8.9 ns
failing endpoints 1,300       385
================= =========== ===========

The worst path left is the columns' operand sum (-89.9 ps): the captured word
through the chain select into the 11-bit sum ``g_re + g_im`` of ``k1``, which
was issued from phase 2, the first cycle after the capture.

rtl_place_10
------------

The columns now issue ``k2`` first, so that the four sums ``g_re + g_im`` of
``k1`` come from registers of the captured word, and the I unit selects and
registers Rp in its symbol stage. The columns' operand sums came to -36.6 ps
and the I unit's products to -43.5 ps. The worst paths are now those from
``scan_en``, at -94 to -96 ps into the I unit, the columns and the weight
scaling, and the worst path of the RTL is the Q selector's take at -67.5 ps::

    final | ... |  -97.411 |    -1633.4 |   -42758.3 |   1274 | u_i_setup.g_centre.a_rp\[49\]_reg/SE

``scan_en`` arrives at a quarter of the period and reaches every one of the
10,358 flops through the tree that ``repair_design`` builds, so it grows with
every flop that the pipelines add.

The global route of rtl_place_10 (``make -f mk/flow.mk detector_lane-groute``,
run ``detector_lane_rtl_groute_10``) overflows by 51, against 70 in
``detector_lane_groute_8``, and the stage fails on it as it did there. WNS on
the route's parasitics is -135.2 ps::

    M2              786711        244169           31.04%             4 /  1 / 27
    M4              785541        118846           15.13%             2 /  0 / 17
    Total          3361070        901695           26.83%             6 /  4 / 51

rtl_place_11 to rtl_place_13
----------------------------

Main has since taken clock gating at synthesis, a ``scan_en`` tree built by
location and routability-driven placement into its lane flow (74b510b). The
RTL of this branch was also placed with that flow, in a scratch copy of main
with only ``rtl/detector_lane`` taken from the branch (rtl_place_11 and
rtl_place_13). The flow of this branch was not changed.

On bc8b1a8 that flow gave -95.6 ps, worst on the Q selector's survivor
symbols, where the offer compares drove the payload select of all four
parents. Each selector now registers its winner and reads the payload from
the bank in the next cycle, straight into the next unit's input register,
and holds every payload write for a cycle so that the bank stays until that
read (4117b68):

======================= ============== ============== ==============
figure                  rtl_place_11   rtl_place_12   rtl_place_13
======================= ============== ============== ==============
RTL                     bc8b1a8        4117b68        4117b68
flow                    main 74b510b   this branch    main 74b510b
synthesized cells       52,407         68,064         52,301
logic cells (signoff)   49,996                        49,878
flops                   10,358         10,386         10,386
placed WNS              -95.6 ps       -57.8 ps       -44.4 ps
placed TNS              -4.8 ns        -13.3 ns       -0.08 ns
failing endpoints       190            777            14
======================= ============== ============== ==============

The logic cells are signoff's own count on the synthesized netlist
(``signoff run signoff/detector_lane.toml --only size``), which fails at
49,878 against the ceiling of 46,000. Main's RTL counts 43,422 with the same
flow, so this branch adds 6,456 logic cells with clock gating.

rtl_place_13 misses only on 14 endpoints. The worst is the capture of a
column's macro output into its word register, through the bank select::

    final | ... |    0.021 |     -235.2 |        0.0 |      0 | g_column\[0\].u_column.low\[16\]_reg/D
    -44.4  g_column[0].u_column.capture_bank_reg/QN  column_word[220]_reg/D

That path starts at an SRAM with a typical view only, so its figure is an
estimate. In rtl_place_12, with this branch's flow, the I unit's centre sum
(-57.8 ps) and ``scan_en`` (-46 ps) are worst, and the selectors' paths read
-21 ps at most.

Selector loop script
--------------------

``tests/unit/detector_lane/review_selector_loop.sh`` synthesized the selector
with Yosys's default adders, which gave ripple carries on the old RTL
(-514 ps at ``K`` = 4). It now uses the flow's Han-Carlson adders and leaves
the staging bank out of the loop. It was run on the RTL of main and on
84f9247::

    K=4 step loop slack -433 ps through 28 cells after the launching flop, 324 frontier registers
    K=4 step loop slack -3 ps through 21 cells after the launching flop, 452 frontier registers
    K=8 step loop slack -14 ps through 21 cells after the launching flop, 904 frontier registers
    K=12 step loop slack -27 ps through 21 cells after the launching flop, 1356 frontier registers

The path left at ``K`` = 4 runs from an offer metric through the compare,
mapped as a chain of nine ``AO221`` and ``AO21`` cells at the script's
target of 941 ps, the take and the enable buffers into ``other_symbol``.
On 4117b68, whose frontier logic is the same, the script read::

    K=4 step loop slack -10 ps through 18 cells after the launching flop, 452 frontier registers
    K=8 step loop slack -105 ps through 22 cells after the launching flop, 904 frontier registers
    K=12 step loop slack -72 ps through 21 cells after the launching flop, 1356 frontier registers

The path at ``K`` = 8 is the other side's metric through its step sum into
``offer_moved``, which ABC maps slower or faster from one netlist to the
next at a target this far above the path.

Result
------

======================= ============== ============== ==============
figure                  place_8        rtl_place_12   rtl_place_13
======================= ============== ============== ==============
flow                    8e05bc7        this branch    main 74b510b
synthesized cells       58,864         68,064         52,301
flops                   8,134          10,386         10,386
placed WNS              -282.7 ps      -57.8 ps       -44.4 ps
placed TNS              -451.9 ns      -13.3 ns       -0.08 ns
cells per ps of WNS                    41
======================= ============== ============== ==============

The branch ends at the RTL of rtl_place_12 and rtl_place_13 (4117b68). The
stream now takes 28 cycles, the frame stays at 16 cycles at ``K`` = 4, and
the lane bench stays bit-exact at ``K`` = 4 to 12 (16, 24, 26, 41, 44, 47,
50, 53 and 56 cycles a tone). The cost is 9,200 cells in this branch's flow,
of which about 2,000 are the selectors' offer registers and sums, about
1,000 the longer context chains, about 600 the columns' and the I unit's
operand registers and the rest the setup stages. With clock gating it is
6,456 logic cells, which puts the lane 3,878 over its ceiling.

Not run
-------

rtl_place_9, rtl_place_11 and rtl_place_13 ran on scratch copies, of the flow
settings and of main, and none of their settings is on this branch. The clock
tree, detailed route and sign-off timing were not run on these netlists. Hold
is reported only. The paths from ``scan_en`` (-46 to -96 ps in rtl_place_5 to
rtl_place_12) are set by this branch's scan-enable tree and input budget, not
by the RTL, and are gone with main's tree. The SRAM timing is the typical
view with a 10% derate, so the paths into and out of the macros are
estimates.
