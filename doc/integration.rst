Integration notes
=================

Pregel-DEMOD is delivered to the analyzer's capture ASIC as one hard block,
``pregel_demod``. It takes channel estimates and tone vectors from the FFT
on its west edge, returns soft bits in tone order to the deinterleaver on its
east edge, and is configured over APB on its south edge. The QR engine and
the four detector lanes are hardened inside it. The ASIC carries two of these
blocks, one for each radio.

The block is not signed off. The items that still touch integration are
listed under Open items at the end, and every figure below names the run
that produced it.

Outline
-------

The die is 562.14 x 426.06 um (ratio 1.32), derived from the partitions'
abstracts in the Top-level floorplan and clock distribution chapter. The
standard-cell rows stop one row (0.27 um) short of the north and south edges.
The block is drawn in R0 with the FFT to the west, and the positions below
are read from the final database of run ``signoff_clean_build_1``, which
rebuilt the top of run ``pregel_demod_final_6`` unchanged.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_lane0`` (north-west)
     - ``detector_lane``
     - R0
     - 10.000, 218.736
     - 193.168, 421.776
   * - ``u_lane1`` (north-east)
     - ``detector_lane``
     - MY
     - 368.972, 218.736
     - 552.140, 421.776
   * - ``u_lane2`` (south-west)
     - ``detector_lane``
     - MX
     - 10.000, 4.344
     - 193.168, 207.384
   * - ``u_lane3`` (south-east)
     - ``detector_lane``
     - R180
     - 368.972, 4.344
     - 552.140, 207.384
   * - ``u_qr``
     - ``qr_engine``
     - R0
     - 224.064, 126.624
     - 338.112, 243.264
   * - symbol buffer, six macros
     - ``fakeram7_2048x39``
     - MY (bank 0), R0 (bank 1)
     - 205.080, 255.168
     - 357.060, 421.768

The lanes sit in the quadrants and are mirrored so that every copy turns its
pins and clock pin to the vertical spine. The spine holds the symbol buffer
at the north edge, the QR engine below it, and the top's own logic around and
south of the engine.

Pins
----

Every signal pin is on the west, east or south edge, and the north edge has
none. Neighbouring pins are six tracks apart (0.288 um). The figures are read
from the final database of run ``signoff_clean_build_1``.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layer
     - span (um)
   * - west
     - channel estimates (``hest_*``)
     - 130
     - M4
     - y = 174.684 to 211.836
   * - west
     - tone vectors (``rx_*``)
     - 130
     - M4
     - y = 215.868 to 253.020
   * - east
     - soft bits (``llr_*``)
     - 66
     - M4
     - y = 212.124 to 230.844
   * - south
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 51
     - M5
     - x = 236.604 to 251.004
   * - south
     - ``clk``
     - 1
     - M7
     - x = 281.040 (0.064 x 0.4 um)
   * - south
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - M5
     - x = 285.276 to 308.892
   * - north
     - none
     - 0
     -
     -

The inputs enter at the waist between the north and south lanes, level with
the die's centre line (y = 213.03 um), and the soft bits leave there on the
east side. ``clk`` enters on the die's centre line (x = 281.04 um), where the
H-tree's trunk starts. The 461 signal pins are complemented by the supply
pins described under Power.

Port budgets
------------

The external budget is the share of the clock period that the chip may use
outside the block. Inputs may arrive up to that share after the clock edge,
and outputs are valid early enough to leave that share before the next edge.
The ready of an input interface and the valid and data of an output interface
carry the share of the interface's other ports. The block counts its side of
every budget from the mean arrival of ``clk`` (or ``pclk``) at its port
registers, and the sign-off constraints take a ``BUFx4_ASAP7_75t_R`` driving
every input and 4 fF on every output.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - external budget
   * - channel estimates
     - ``hest_valid``, ``hest_ready``, ``hest_data[127:0]``
     - west
     - ``clk``
     - 40%, 376 ps
   * - tone vectors
     - ``rx_valid``, ``rx_ready``, ``rx_data[127:0]``
     - west
     - ``clk``
     - 50%, 471 ps
   * - soft bits
     - ``llr_valid``, ``llr_ready``, ``llr_data[63:0]``
     - east
     - ``clk``
     - 45%, 423 ps
   * - registers
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - south
     - ``pclk``
     - 50%, 5 ns
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - south
     - ``clk``, and in ``shift`` ``pclk`` too for ``scan_en`` and
       ``test_mode``
     - 5%, 47 ps in ``func``, where the pins are static, and 50% of 10 ns
       in ``shift``
   * - test, chain 23
     - ``scan_in[23]``, ``scan_out[23]``
     - south
     - ``pclk``
     - 5%, 500 ps in ``func`` and 50% of 10 ns in ``shift``
   * - resets
     - ``rst_n``, ``presetn``
     - south
     - none in ``func``, and in ``shift`` their own (``clk``, ``pclk``)
     - asynchronous in ``func``, at the synchronizer within one period of
       its own clock, and 50% of 10 ns in ``shift``, where the synchronizers
       are bypassed

Every port is registered at the block edge, with no logic between the port
buffer and its register, except ``llr_ready``. It drives the load enable of a
two-entry output stage, so that ``llr_`` can send a beat in every cycle.

Partition budgets
~~~~~~~~~~~~~~~~~

Inside the block, each boundary stage between the top and a partition is
split at the partition pin and counted from each level's own mean clock
arrival. The partitions' constraints set the budgets below.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the partition
     - inside
     - reason
   * - lane ``fac_*``, ``vec_*``, ``out_*``, QR engine ``est_*``, ``fq_*``,
       both directions
     - 65%, 612 ps
     - 35%, 329 ps
     - the partition side holds only a port register within 15 um of its
       pin, and the top side carries the channel wire
   * - ``rst_n``
     - 65%, 612 ps
     - 35%, 329 ps
     - it comes from the top's reset pipeline and is synchronous inside
   * - ``scan_en``
     - 25%, 235 ps
     - 75%
     - static in ``func``, and the buffer tree to every scan flop needs most
       of the period at SS
   * - ``test_mode``, ``scan_in``, ``scan_out``
     - 25%, 235 ps
     - 75%
     - held for a whole test session, or changing only at the 100 MHz shift
       clock
   * - lane ``fac_*``, ``vec_*``, ``out_credit``, QR engine ``est_*``,
       minimum input delay
     - at least 50 ps, both modes
     -
     - delivered by the top's hold repair in the channel, see the hold note
       below
   * - every other input and output, minimum delay
     - 0
     -
     - scan, reset and outputs carry no hold budget

We budget hold across the boundary instead of repairing it on both sides:

- The port registers on both sides (the top's channel registers and the
  partitions' port registers) hang on leaves at their tree's mean.
- The top guarantees a minimum delay at each partition input by its own hold
  repair in the channel.
- The partition takes that figure as its minimum input delay and puts no
  hold buffers in front of its port registers.

The guaranteed figure is 50 ps after the partition's mean clock arrival, in
both modes (``boundary_hold`` in the partitions' SDCs), derived in the
Specification chapter under partition port budgets. Before it, in run
``detector_lane_eco_6``, the lane's port registers carried up to seven hold
buffers each and left setup at -121.8 ps at SS on 58 endpoints from input
ports, and 145 of the QR engine's input ports had hold buffers in front of
their registers (run ``qr_engine_final_2``). In the flat run over both levels
of that data every boundary met hold, the worst being the QR engine into the
top at +6.2 ps at FF, and only the paths from the top into lane 2 missed setup
across a boundary (-15.1 ps at SS, run ``own_checks_final_2``). With the
budget, the flat run meets setup and hold everywhere: the worst setup across a
boundary is +101.6 ps (top into lane 2) and the worst hold at FF +7.5 ps (QR
engine into the top), run ``own_checks_final_5``.

Clocks
------

``clk`` runs at 1.0625 GHz (941 ps) in ``func`` and at 100 MHz in ``shift``.
``pclk`` runs at 100 MHz in both modes and is asynchronous to ``clk``. The
constraints assume 30 ps of setup and 8 ps of hold uncertainty on both, and
the chip's own clock jitter must fit within them.

A scripted H-tree on M6 and M7 takes ``clk`` from the pin to six taps (four
lanes, the QR engine and the top's own tree), and every tree below a tap is
built to one common insertion. The figures are measured from the ``clk`` pin
without derates, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
     - limit
     - run
   * - insertion, pin to any flop or SRAM
     - 508.3
     - 402.2
     - 344.7
     - 595
     - ``own_checks_final_5``
   * - skew over the whole design
     - 109.4 (not met)
     - 87.8
     - 74.8
     - 100
     - ``own_checks_final_5``
   * - pin to tap
     - 164.4 to 178.3
     - 129.6 to 146.8
     - 110.7 to 130.9
     - 200
     - ``taps_final_4``
   * - tap spread
     - 14.0
     - 17.1
     - 20.2
     - 20 at SS
     - ``taps_final_4``
   * - mean arrival at the top's registers
     - 464.2
     - 357.7
     - 298.1
     -
     - ``own_checks_final_5``

The skew misses at SS because the lanes' sinks spread from 236.3 to 334.7 ps
below their tap, against the top's 263.6 to 343.9 ps (run
``own_checks_final_5``, on the top of run ``pregel_demod_final_9`` and the
lane of run ``detector_lane_eco_10``). The best figure so far is 104.8 ps, on
the top of run ``pregel_demod_final_8`` (run ``own_checks_final_4``). The
chip sees only the insertion. Its own launch and capture registers at the block's ports must be
balanced against the mean arrival in the last row, because that is where the
block counts its port budgets from.

Below the taps at SS the lanes' sinks average 271.6 ps (224.1 to 321.6),
the QR engine's 293.0 ps (282.7 to 305.0) and the top's 299.8 ps (263.6 to
343.9), run ``taps_final_4``.

A tap that moves shifts hold across the partition boundaries. In the flat run
with 5% OCV (run ``port_hold_final_3``), each picosecond that a partition's
tap arrives later costs 1.05 ps of hold on the paths into it and gives 0.95 ps
on the paths out of it, and setup moves the other way. The boundaries hold
these margins:

.. list-table::
   :header-rows: 1

   * - path
     - SS as built
     - FF as built
     - FF, tap 20 ps early
   * - QR engine ``fq_data`` to the top's factor bus
     - +18.4 ps
     - +7.5 ps
     - -11.5 ps
   * - lanes' soft bits to the top's return registers
     - at least +22.9 ps (lane 3)
     - at least +17.3 ps (lane 3)
     - -1.7 ps (lane 3)
   * - top to any partition input
     -
     - at least +18.9 ps (QR engine estimates)
     - at least +10.7 ps into the lanes with the tap 20 ps late, -2.1 ps into
       the QR engine

The QR engine's tap may therefore come about 8 ps earlier than built before
its outputs miss hold, and a lane's tap at least 18 ps earlier; the QR
engine's tap may come 18 ps later before its inputs do. No change to the tree may move
those taps further without more delay in the top's channel. The partitions'
timing models carry a single clock-to-output table, so the top's own analysis
reads these paths about 45 ps more optimistic than the flat run, and only the
flat run judges them.

``pclk`` has an ordinary tree in the APB block in the south of the spine.

Resets
------

Both resets are asynchronous and active low, and each is synchronized in its
own domain. Every flop in the block has a synchronous reset, so both clocks
must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - pin
     - resets
     - minimum length
   * - ``rst_n``
     - the core, both descriptor slots and every partition
     - four ``pclk`` periods, 40 ns
   * - ``presetn``
     - the APB registers and the handshake requesters only
     - four ``pclk`` periods, 40 ns

The resets may be asserted and released at any time, alone or together.
After ``rst_n`` falls, ``hest_ready`` and ``rx_ready`` are low after the third
``clk`` edge, so a beat can still be taken at that edge. They stay low until
every partition has left reset and a descriptor has been pushed. ``STATUS[0]``
shows when the core is ready again. The exact edges, and what a reset of one
domain alone does, are in the Interface chapter, section Resets.

Scan
----

The block is full scan with 24 chains on ``scan_in[23:0]`` and
``scan_out[23:0]``, 55,166 flops in all.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops per chain
   * - 0 to 15
     - ``u_lane0`` to ``u_lane3``, four chains each, ``u_lane0`` first
     - ``clk``
     - 2,597
   * - 16 to 19
     - ``u_qr``
     - ``clk``
     - 2,255, 2,254, 2,255, 2,254
   * - 20 to 22
     - top
     - ``clk``
     - 1,444, 1,443, 1,444
   * - 23
     - top
     - ``pclk``
     - 265

In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
high. ``test_mode`` bypasses both reset synchronizers and holds every clock
gate open. A load of the longest chain takes 2,597 shift cycles. The kit's
scan flop has only an inverting output, so every link inverts and a chain of
odd length returns its input inverted.

The shift constraints leave ``scan_en`` and ``test_mode`` free with the
tester's input delays of the port budget table, because a constant 1 on a
clock gate's ``SE`` pin makes OpenSTA pass no rising edge through the gate.
The resets are timed there as inputs of their own clocks. The shift mode thus
covers the chains through every gate, the capture paths at 10 ns and the
``scan_en`` tree to every ``SE`` pin.

In ``func`` the chip must hold ``scan_en`` and ``test_mode`` at 0. All 24
chains shift on the final netlists of every level (run
``own_checks_final_2``). Shift was simulated without delays, and no capture
pattern has been run.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V. Its
supply pins are the M7 straps of the top's grid, which run north to south
over the whole die, partitions included.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - pitch (um)
     - first strap at
   * - ``VSS``
     - M7
     - 104
     - 0.544
     - 5.4
     - x = 2.000 um
   * - ``VDD``
     - M7
     - 104
     - 0.544
     - 5.4
     - x = 2.672 um

Each ``VDD`` strap stands 0.128 um east of its ``VSS`` strap. Three straps
are cut where the H-tree's reserved tracks cross them: ``VSS`` at x = 288.2
and 363.8 um and ``VDD`` at x = 288.872 um.

The sign-off power of the whole block is 327.6 mW, with every partition at
its own sign-off power (run ``pregel_demod_final_9``). At 0.7 V the same
current flows in each rail:

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - current per rail (mA)
   * - each lane
     - 62.0
     - 89
   * - QR engine
     - 27.8
     - 40
   * - top's own cells and SRAMs
     - 51.7
     - 74
   * - whole block
     - 327.6
     - 468

The top's share is the whole less the partitions. These figures are
estimates, because the SRAMs are counted at the specification's planning
figures (1.8 mW per ``fakeram_256x128`` and 2.4 mW per
``fakeram7_2048x39``).

The own power script splits the same design by level at TT, from the
testbench's sustained workload and its idle run (no packet, clocks on), with
each SRAM at its stated figure (run ``power_final_3``, on the final data of
runs ``pregel_demod_final_9``, ``detector_lane_eco_10`` and
``qr_engine_final_3``):

.. list-table::
   :header-rows: 1

   * - level
     - cells, full load (mW)
     - cells, idle (mW)
     - SRAMs (mW)
     - current, full load and idle (mA)
   * - one detector lane
     - 51.1
     - 0.34
     - 14.4
     - 93.5 and 21.1
   * - QR engine
     - 60.6
     - 0.59
     - none
     - 86.6 and 0.8
   * - top's own logic
     - 18.9
     - 3.18
     - 14.4
     - 47.5 and 25.1
   * - whole design
     - 283.7
     - 5.14
     - 72.0
     - 508.2 and 110.2

Idle standard-cell power is 1.8% of full load, against 15%. The script
propagates activity by probability, which overstates full load, so its
figures are upper bounds. It and the sign-off run differ most on the QR
engine (60.7 against 27.8 mW), whose activity the sign-off run takes from a
gate-level simulation.

The specification allows a static IR drop of 2% per rail, 14 mV at 0.7 V,
counted from the points where the chip's grid reaches the block's M7 straps.
It is shared between the levels, because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
   * - top, contact points to every partition supply pin
     - 1.2%
     - 8.4 mV
   * - each partition, from its M5 supply pins
     - 0.8%
     - 5.6 mV

Nothing of the 2% is left to the chip. The chip's own drop from its supply
down to the contact points comes on top of it and must be held within the
chip's own budget.

The top's figure assumes that the chip's M8 straps of each net cross the
top at most 43.2 um apart, ``VDD`` and ``VSS`` interleaved, with a via stack
onto every M7 strap of the same net that they cross. Each M7 strap is then fed
every 43.2 um, at the points listed in ``signoff/pregel_demod.sources.toml``,
and the top's sign-off run feeds each net only there. With the partitions
drawing their own sign-off power along their supply straps, the top drops
0.67% on ``VDD`` and 0.73% on ``VSS`` against 1.2%, the worst in the spine's
clock buffers and beside the SRAMs, and at most 0.24% at the partitions' pins
(own IR script, run ``own_checks_final_5``). The sign-off command reads 2.65%
and 4.32% (runs ``pregel_demod_final_7`` and ``pregel_demod_final_9``),
because it ties a partition's whole current to the middle of each supply
strap (the IR drop section of the Specification chapter), and that item stays
open. Both partitions pass their 0.8% in their own sign-off runs, the QR
engine at 0.35% (run ``qr_engine_final_3``) and the lane at 0.29% (run
``detector_lane_eco_10``). The IR figures are estimates, as the
power behind them is.

Keep-outs and the second demodulator
------------------------------------

The block routes M1 to M7 over its whole outline, and its grid fills M6 and
M7 over the partitions, so chip routing may cross it on M8 and M9 only. The
port registers stand in the block's own edge channels, 10 um wide on the west
and east.

Every channel inside the block, between partitions, macros and the die edge,
is at most 12 um, because the second demodulator shares the die. The widest
is 11.91 um (run ``own_checks_final_5``). The two strips beside the QR
engine, 30.9 um each, are the top's logic region and remain open against
this rule, because the spine's width is set by the symbol buffer's row.

We place the second demodulator directly north of this one, mirrored top to
bottom (MX), so that the two north edges abut with no gap:

- The north edge has no pins, and only supply rails run in its 4.28 um edge
  channel, so the abutting edges need no room for routing.
- The lanes and symbol buffers of the two copies then stand 2 x 4.28 =
  8.57 um apart, within the 12 um channel rule.
- Each copy keeps its inputs on the west and its soft bits on the east, and
  turns its south edge, with ``clk``, the resets, APB and the test pins,
  away from the other copy.
- The M7 straps of both copies line up when they share the same x origin, so
  one pattern of chip contacts feeds both.

The pair then takes 562.14 x 852.12 um. This arrangement follows from the
pin sides and edge channels. It has not been assembled or checked.

Hand-off files
--------------

The top's files are written by its final and GDS stages (``make
top-gds``) and its constraints are kept by mode:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/pregel_demod/6_final.gds``, with the partitions' GDS merged
   * - placement and routing
     - ``build/pregel_demod/6_final.def``
   * - netlist
     - ``build/pregel_demod/6_final.v``, scan stitched
   * - parasitics
     - ``build/pregel_demod/6_final.spef``, the kit's one RC set
   * - constraints
     - ``constraints/pregel_demod.sdc`` (``func``),
       ``constraints/pregel_demod_shift.sdc`` (``shift``)

``make views`` writes the partitions' abstracts, timing models, netlists,
SPEF, SDC and GDS to ``build/views/LEVEL``, for flat timing across the levels
and for ECOs. No abstract or timing model of the top itself is written yet,
so chip timing must read the top's netlist and SPEF with those of the
partitions, as the flat run does.

The kit ships no layout for its SRAM macros. Every level streams them as
empty cells by name, as the platform does, and the chip must supply their
layout.

Estimates
---------

- The kit gives the SRAMs a typical view only. Their timing at SS and FF is
  taken from that view with a 10% derate instead of 5%, so every timing
  figure through an SRAM is an estimate.
- SRAM power is the specification's planning figure, so the block's power,
  the idle and full-load figures and every IR figure are estimates.
- The top's sign-off times the partitions through their Liberty models and
  routes over their LEF abstracts. The flat run reads the partitions'
  netlists and SPEF instead. On earlier data it found -15.1 ps from the top
  into lane 2 that the models did not show (run ``own_checks_final_2``); on
  the final data it meets setup and hold (run ``own_checks_final_5``). The
  wire inside a partition on its port nets is missing from the flat run.

Open items
----------

The items below stand in the sign-off list or in the README with their
figures.

- The top built on the partitions' final views (run ``pregel_demod_final_9``)
  passes every check of its full sign-off run but IR, with DRC and LVS clean,
  setup +1.0 ps at SS and hold +5.5 ps.
- Skew is 109.4 ps at SS against 100 ps (run ``own_checks_final_5``), set by
  the lanes' own trees, 236 to 335 ps below their tap.
- A build from a clean checkout does not repeat the cited databases bit for
  bit (run ``signoff_clean_build_2``): the lane's detailed placement and the
  QR engine's tree stage wrote different databases from the same inputs.
  That build's lane ended its ECO with six pins over the slew limit and 343
  router markers of the clock root nets' double spacing, which sign-off's DRC
  passed. The ECO rounds were changed for both (run
  ``eco_round3_replay_3``), and no clean-checkout build has completed since.
- The sign-off IR check of the top is a ``tool:`` row: it reads 2.65% on
  ``VDD`` and 4.32% on ``VSS``, with each partition's current tied to the
  middle of its straps. The own figure with the contact points is given under
  Power.
