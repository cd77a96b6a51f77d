QR engine
=========

The QR engine, ``qr_engine``, factors one tone's 4x4 channel every 16 cycles
with the integer Gram-Schmidt of the Arithmetic chapter, and sends the
tone's four factor beats in consecutive cycles, in tone order. Its RTL is in
``rtl/qr_engine``, one module per file.

=================== ==================== =========================================
instance            module               contents
=================== ==================== =========================================
``qr_engine``       ``qr_engine``        port registers, two-tone input buffer,
                                         frame schedule, estimate stream, pivot
                                         source select, multiplier lending, step
                                         records, factor port
``u_pivot``         ``qr_pivot``         column energy, inverse square root,
                                         normalized column ``q`` and rotation row
                                         ``G``
``u_project_x``     ``qr_project``       projection and update of step 0
``u_project_y``     ``qr_project``       projection and update of steps 1 and 2
``u_first`` to      ``qr_complex``       the three shared complex multipliers
``u_third``
``u_term``          ``qr_term``          scaled off-diagonal terms of both units
(inside the above)  ``qr_multiply``      two-stage multiplier
\                   ``qr_square``        two-stage squarer
\                   ``qr_delay``         delay line
\                   ``qr_rsqrt_table``   seed table ``LUT[t]``
=================== ==================== =========================================

Only control state is reset. The delay lines, records and arithmetic
registers load without a reset.

Schedule
--------

A 16-cycle phase counter runs from reset. A tone whose three beats are in the
input buffer is launched at phase 15, and entry ``e = 4j + i`` of its channel
(column ``j``, row ``i``) is streamed in phase ``e`` of the next frame. Every
later event of the tone is at a fixed offset from the launch.

The four elimination steps of a tone start 28 cycles apart, so their pivot
columns reach ``qr_pivot`` in different quarters of the frame, and the one
pivot unit serves four tones at once:

==== =============== ======================= ===================================
step pivot phases    pivot column from       projection unit
==== =============== ======================= ===================================
0    0 to 3          the estimate stream     x, columns 1 to 3
1    12 to 15        x, after step 0         y, columns 2 and 3
2    8 to 11         y, after step 1         y, column 3
3    4 to 7          y, after step 2         none
==== =============== ======================= ===================================

The 28 cycles are 12 in ``qr_pivot`` (a column's first row in, its first
normalized row out), 12 in a projection unit (a column's first row in, its
first updated row out) and a wait of 4. Unit x waits in a 4-stage delay on
its way back to the pivot, and unit y replays ``q`` from a 4-entry ring.

A unit needs four complex products for its projection and four for its
update, so the two units would need four complex multipliers. They share
three. Each unit's projection or update is busy in 12 cycles of the frame
and idle in a different quarter, and y's projection borrows whichever
multiplier is idle:

================== =============================== ===================
multiplier         own operands (phases)           lent to y's
                                                   projection
================== =============================== ===================
``u_first``        x projection, 12 to 7           8 to 11
``u_second``       x update, 4 to 15               0 to 3
``u_third``        y update, 4 to 11 and 0 to 3    12 to 15
================== =============================== ===================

Products follow their operands by three cycles. The rotation rows and terms
of each step are written into the first stage of their own record and move
on once complete, so that the four beats leave in phases 4 to 7, 101 to 104
cycles after the launch.

The spacing and both latencies are tied together. The pivot windows must fall
in different quarters, so the spacing is 4 or 12 modulo 16, and the lending
table holds only while x's multiplier windows keep their place against y's.
One cycle more in ``qr_pivot`` or in a unit moves x's windows and breaks the
table, because y's windows are pinned by the pivot windows of steps 1 to 3.
The next spacing that keeps the quarters is 36 cycles. It gives each step 8
more cycles, which would let every multiplier take a third stage, but it
needs a new lending table and 24 cycles more of step records.

Reset
-----

After ``rst_n`` the engine launches no tone for 128 cycles. The step, column
and row tags that steer the pivot and the units travel with the data through
delay lines without a reset. Until the stream has run through all of them, a
stale tag can write the scale, projection or record of a live tone. With
every flop at a random value the unit bench failed all five runs before this
wait was added (``qr_unit_random_start``). The first tone after a reset waits
up to 128 cycles longer, which the top's credit loop absorbs.

Arithmetic structure
--------------------

The arithmetic is bit-exact with the model. The structure below only changes
how the sums are formed.

- Every ``qr_multiply`` cuts ``b`` into 8-bit slices (the top slice takes up to
  9 bits and the sign) and forms each slice times ``a`` as five radix-4 digit
  rows at their final weight. The first stage reduces the rows to a sum and a
  carry word, without a carry chain, and registers them. The second stage
  adds the slices' words in one prefix adder. Rows are not sign-extended:
  each row's sign bit is inverted and one constant takes the offsets back
  off. The constant can carry a rounding bit (``ROUND``), and a negated
  product (``NEGATE``) costs nothing.
- ``qr_square`` and the other plain products are written as sums of digit
  rows, not as ``*``. Yosys's Booth pass ends every product in a ripple adder
  that the prefix map never sees.
- The normalized column is ``rnd(a * Y, s + 1)``. Every part of ``a`` is below
  ``2**(s+1)`` in magnitude, so the entry is raised by ``15 - s`` before the
  product, and ``q`` becomes a fixed cut of 16 bits with a constant rounding
  bit.
- The update ``a - rnd(q * r, 10)`` is one sum,
  ``floor((1024 a - x + 511) / 1024)`` with ``x`` the exact product, and the
  projection sums keep the 27 bits that are read.
- The three pivot sources (the stream, unit x's delay and unit y's output)
  each load their own copy one cycle ahead, zero unless that source feeds the
  next cycle, so that the squarers see an OR of three flops.
- Every other stage of a delay line holds its bits inverted. The kit's flops
  have only a QN output, so a chain of true copies needs an inverter between
  every two stages.

Each first multiplier stage still holds a 13 x 10 slice down to carry-save
form, which is wider than the 8x8 of the stage rule in the Specification
chapter. The slice has no carry chain, which is what the rule guards against.

Size
----

Flow synthesis (Yosys with the Han-Carlson carry map, LVT flops, RVT and LVT
logic at SS), logic cells as the sign-off size check counts them, buffers and
ties aside:

=============================================== ======== ====== =========
RTL                                             logic    flops  area
                                                cells           (um2)
=============================================== ======== ====== =========
4b5f75e                                         43,482   8,152  6,465
inverted delay-line stages (3a10d54)            40,906   8,172  6,351
digit-row slices with a prefix adder (6f30344)  38,860   8,218  6,179
carry-save slices, raised column (f76cb16)      40,619   8,921  6,433
27-bit sums, Newton fold (db17c50)              39,590   8,921  6,333
pivot source copies (2df1b31)                   40,019   9,019  6,375
=============================================== ======== ====== =========

The ceiling is 42,000. At f76cb16 the flops fall into these groups:

=============================================== ======
group                                           flops
=============================================== ======
delay lines and pivot rings                     2,840
step records and factor port                    1,891
multiplier first stages (carry-save words)      1,539
input buffer and estimate port                  935
pivot, projection and term registers            916
complex multiplier operands and products        510
frame schedule and control                      290
=============================================== ======

Timing
------

Placed at SS with 5% OCV, 30 ps uncertainty, ideal clocks and placement
parasitics, after the flow's bounded repair:

=============================== ========== ========== ========= ===============
RTL and synthesis               WNS (ps)   TNS (ns)   SLVT      run
=============================== ========== ========== ========= ===============
4b5f75e                         -177.2     -92.0      7.5%      ``qr_engine_
                                                                place_5``
2df1b31                         -118.5     -35.4      3.2%      ``qr_engine_
                                                                place_10``
2df1b31, ABC without ``dc2``    -26.3      -2.5       0.5%      ``qr_engine_
                                                                place_11``
=============================== ========== ========== ========= ===============

The placed goal is -47 ps. Each stage that still fails with the flow's
synthesis ends on one 27- to 30-bit addition, and ABC's ``dc2`` rewrites the
prefix adders that Yosys hands it into chains of about 590 ps, against the
stage budget of 665 ps. Without ``dc2`` the same RTL meets 941 ps unplaced
and places within the goal. Its worst path then runs through the term unit's
operand select into its multiplier, and the next are scan-enable pins.

Routed
------

Routed at SS and FF with extracted parasitics, 5% OCV and the propagated
tree:

=============================== ========== ========== ========== ===============
database                        setup WNS  setup TNS  hold WNS   run
                                at SS (ps) at SS (ps) at FF (ps)
=============================== ========== ========== ========== ===============
final, 2df1b31 without ``dc2``  -8.7       -22.9      +6.0       ``qr_engine_
                                                                 route_2``
after the setup ECO             +10.4      0          +6.0       ``qr_engine_
                                                                 eco_check``
filled, arrays by element       -10.7      -80.8      +2.9       ``qr_engine_
                                                                 nomem_fill_
                                                                 signoff``
after the setup ECO             +7.0       0          +3.1       ``qr_engine_
                                                                 final_1_
                                                                 record``
tree rebuilt for extraction     +5.6       0          +2.9       ``qr_engine_
                                                                 tree_1``
=============================== ========== ========== ========== ===============

The current netlist maps register arrays by element, so that its flops keep
the RTL's names. Its routed database missed setup at SS on 18 endpoints, the
worst from ``u_pivot.energy[31]``. The ECO stage repairs setup on sign-off's
own parasitics of the filled database by sizing, threshold swaps and pin
swaps alone, because the rebuffering move stopped on a net that the
incremental global route had not reached (``RSZ-0074``). It resized 60 cells
and swapped the pins of 2, and the router stopped once on a scan input that
the round had not touched (``DRT-1231``) before its second attempt finished
(run ``qr_engine_final_1``). The final database passed the whole sign-off
run of that time in the functional and the shift mode (``SIGNOFF PASS``),
with hold at SS at +26.3 ps. That shift mode held ``scan_en`` and
``test_mode`` at 1 and left the ``scan_en`` tree untimed.

The root delay chain is sized on placement-estimated clock wires, which read
about 20 ps slower than the extracted ones, so the first final database had a
mean insertion of 272.4 ps at SS against the common target of 300 ps. The
chain now aims 20 ps above the target (``flow/qr_engine/cts_settings.tcl``).
Rebuilt from the tree with five delay buffers, the extracted mean is 296.9 ps,
with sinks from 286.2 to 312.2 ps, and that database passes the whole
sign-off run at +5.6 ps of setup at SS and +2.9 ps of hold at FF (run
``qr_engine_tree_1``).

The mended RTL, whose factor word carries ``S + 3``, was laid out again from
its sources in run ``signoff_clean_build_7`` (flow of commit aef2657). Its
first ECO round routes every signal net again from the guides; the second
found nothing to repair on sign-off's extraction. That database passes the
whole sign-off run (``SIGNOFF PASS``, figures recorded), now with a shift
mode that leaves ``scan_en`` and ``test_mode`` free and so times the
registers behind the clock gates and the ``scan_en`` tree:

======================================= ======================================
figure                                  value
======================================= ======================================
setup at SS, func                       +7.8 ps
hold at FF, func                        +6.6 ps (+9.8 ps at SS)
setup at SS, shift                      +2,805.8 ps, ``scan_en`` to an ``SE``
                                        pin
hold at FF, shift                       +6.6 ps
clock slew at TT                        30.6 ps at worst, against 60
logic cells, buffers and ties aside     39,422 (ceiling 42,000)
die                                     13,303 um2 (goal 13,310)
static IR drop                          0.30% on VDD, 0.26% on VSS
power at TT, workload run               27.82 mW
======================================= ======================================

Verification
------------

The unit bench (``tests/unit/qr_engine``) plays the top with two tones of
credit and checks every factor beat against the model's cases. It has five
runs: back-to-back tones (16 cycles a tone), random gaps with two seeds,
lone tones in every phase of the schedule, and a reset in mid-traffic. Every
flop starts from a random value. The top's bench carries the engine in all
twelve of its runs, and the sign-off mutant draws at db17c50 and 2df1b31 each put 10 of their 50
mutants into ``rtl/qr_engine``, all caught.
