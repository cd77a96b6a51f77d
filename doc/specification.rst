Specification
=============

Pregel-DEMOD is a 4x4 MIMO-OFDM soft-output demodulator for 160 MHz Wi-Fi
capture, built in ASAP7 for a core clock of 1.0625 GHz (941 ps). For each
tone it factors the channel estimate once per packet, rotates every received
vector of that tone, searches the real-valued tree with a K-best search and
sends max-log soft bits for BPSK to 1024-QAM and one to four streams, in tone
order, to the deinterleaver. It sustains one tone every 4 cycles.

Design
------

The block is one top level with two hardened partitions. The QR engine is
hardened once and placed once. The detector lane is hardened once and placed
four times.

============= ================= ========================== ============= ================== ==============================
level         module            instances                  planned cells synthesized cells  macros
============= ================= ========================== ============= ================== ==============================
top           ``pregel_demod``  1                          10,000        17,017             6 x ``fakeram7_2048x39``
QR engine     ``qr_engine``     ``u_qr``                   21,000        41,964             none
detector lane ``detector_lane`` ``u_lane0`` to ``u_lane3`` 23,000 each   45,222 logic cells 8 x ``fakeram_256x128`` each
                                                                         each
============= ================= ========================== ============= ================== ==============================

The plan came to about 123,000 placed cells and 38 macros. The synthesized
counts are sign-off's, from runs ``pregel_demod_final_6``,
``qr_engine_final_2`` and ``detector_lane_polarity_synth_6``, and each level
stays under its ceiling of twice the planned count. The module names are also
the sign-off names of the three levels.

- The top holds the symbol buffer, the dispatcher, the merger with its order
  queue, the APB registers, the reset pipeline, the activity controller and
  the clock taps.
- The QR engine factors one tone every 16 cycles and sends the factors to the
  lane that owns the tone.
- Each lane holds the factors of up to 512 tones and detects one tone every 16
  cycles.
- Every SRAM, clock gate and synchronizer sits behind a wrapper in
  ``rtl/common``.
- Partitions route M1 to M5 and have their supply pins on M5. The top routes
  M1 to M7 and owns M6 and M7 over the partitions.

The die is a rectangle with the lanes in its quadrants (``u_lane0``
north-west, ``u_lane1`` north-east, ``u_lane2`` south-west, ``u_lane3``
south-east). The north-east copy is mirrored in x and the south copies in y,
so that the pins and clock pin of every copy face a vertical spine between
them. The spine holds the symbol buffer in the north, the QR engine in the
centre, and the dispatcher, merger and APB block in the south. Inputs enter on
the west edge, soft bits leave on the east edge, and APB, clocks, resets and
test pins are on the south edge. The sizes are derived in the chapters
Partition floorplans and Top-level floorplan and clock distribution.

Data flow
---------

A packet is ``N`` tones (up to 2048) times its symbol count. Tone ``t``
belongs to lane ``t mod 4`` at factor address ``t div 4``.

1. A descriptor is pushed over APB into the next of two slots. The slot number
   is the packet tag that follows every estimate, vector, factor beat and
   soft-bit beat of the packet.
2. Channel estimates arrive on ``hest_``, three beats per tone, once the
   descriptor is pending and the previous packet has left the factor
   memories. The top passes them to the QR engine, which holds two tones of
   credit.
3. The QR engine sends each tone's 512 bits of factors as four beats. The top
   forwards them to the owning lane, which writes them and acknowledges the
   tone with its tag.
4. Tone vectors arrive on ``rx_`` and are stored in the symbol buffer in
   arrival order, each with its tag.
5. The dispatcher reads the oldest vector once its lane has acknowledged that
   tone's factors for the same packet and has an input credit. It sends the
   vector with the packet's format to the lane and writes the lane number and
   tag into the order queue.
6. The lane reads the tone's factors, rotates the vector, runs the K-best
   search and returns ``ceil(T/10)`` soft-bit beats.
7. The merger takes the lanes' beats in the order of the order queue and sends
   them on ``llr_``. A slot is released once its packet's last beat has been
   accepted and the estimates of all its tones have been taken.

A vector whose index is ``N`` or more cannot be sent to a lane, because no
factors will come for it. The dispatcher writes it into the order queue as an
error tone, and the merger sends zero soft bits with the error flag in its
place. The packet still ends after ``N`` times its symbol count accepted
vectors.

Memories
--------

================= ========================== =============================== ===============================
memory            macros                     organisation                    access
================= ========================== =============================== ===============================
symbol buffer     6 x ``fakeram7_2048x39``   2 banks of 2,048 words of       writes in even cycles, reads in
                                             117 bits, three macros wide     odd cycles
factor memory     8 x ``fakeram_256x128``    2 banks (address bit 8) of four one read per tone in a fixed
(each lane)                                  columns of 256 words            slot, writes in any other slot
================= ========================== =============================== ===============================

A buffer word carries the four chains (96 bits), the tone index (11), the
end-of-packet flag, the packet tag and 8 spare bits. Factor column ``c`` holds
row ``c`` of the rotation and a quarter of the off-diagonal terms, so the
slice of the rotation that uses it is placed beside it. Writes to the factor
memory are held in a column write register fed by one common 128-bit bus.

The macros are single-port. Their wrapper models correct the kit model, which
ORs a write into the old word. SRAM inputs need 50 ps of hold, so their hold
buffers go on the common net ahead of the bank split, and the hold report
lists them on a line of their own. The kit gives the macros a typical view
only, so every SRAM timing and power figure is an estimate.

Clocks and modes
----------------

The block has two modes, ``func`` and ``shift`` (scan shift, with both clocks
at 10 ns).

========= ========================== ============= ============== ==============
clock     domain                     ``func``      ``shift``      uncertainty
========= ========================== ============= ============== ==============
``clk``   core and both partitions   0.941 ns      10 ns          30 ps setup,
                                                                  8 ps hold
``pclk``  APB registers              10 ns         10 ns          same
========= ========================== ============= ============== ==============

``pclk`` is asynchronous to ``clk``. Descriptors and commands cross to
``clk`` by a four-phase request and acknowledge with two-stage synchronizers,
status comes back the same way, and a third synchronizer carries the core's
reset state to ``pclk``. There is no other crossing.

``clk`` enters on the south edge at the die's centre line. A scripted H-tree
on M6 and M7 runs from the pin up the centre line to six taps: the four
lane clock pins, the QR engine's clock pin and the root of the top's own
tree. The five partition taps end in the same clock-gate cell. The top's tap
ends in a buffer matched to that gate, because the activity controller sits
behind it and a gate there could stop its own clock. ``pclk`` has an ordinary
tree in the APB block.

A root buffer at the pin drives the trunk up to three centre buffers, which
stand in the first free rows below the QR engine's clock pin, one for each
branch. The west and east centre buffers each drive a branch buffer at one
end of the cross bar, and each of these drives two lane taps on arms of equal
length. The middle centre buffer drives a branch buffer in a column of its
own near the south edge. It drives the QR engine's tap and the top's tap,
both beside the centre buffers, over a wire of about a lane arm's length. A trunk
longer than 150 um would get a repeater half way, and the present one is
shorter. The trees below the taps, the partitions' and the top's, are built
to one insertion target, given in section Clock insertion and skew.

Synthesis inserts no leaf clock gates in the top and the QR engine, because
the tree builder does not balance gated branches below a scripted tree. Only
the detector lane's synthesis gates registers, every enable of at least 8 of
them (Detector lane chapter, Clock gating). Its tree is built with the
same number of levels on the gated branches, and early gates get delay
buffers ahead of their clock pins. Idle gating is done at the
partition taps and by a few group gates right below the top's tap, each built
to the common insertion delay. The activity controller opens a partition's
gate at least 8 cycles before its first transfer and closes it once the
partition's pipeline and credits have drained. It holds every gate open in
``shift``, under ``test_mode``, and from reset assertion until the farthest
partition has left reset plus 2 cycles.

The flow's SDC leaves ``scan_en`` and ``test_mode`` free. OpenSTA passes no
rising edge through an ASAP7 clock gate whose enable or test enable is held
at 1, so a constant there would leave the registers behind the gate untimed.
Only the functional sign-off mode sets them, to 0 by case analysis. The shift
mode leaves them free with the tester's input delays, so that it times the
chains through every gate and the ``scan_en`` tree to every ``SE`` pin.

The design is full scan. Flops are swapped for ``SDFH`` cells after the floorplan and
stitched by location after global placement into 24 chains: four in each
partition instance, three in the top's ``clk`` domain and one in its ``pclk``
domain. A chain never mixes clocks and never ends on the first stage of a
synchronizer.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low, and each passes
through a two-stage synchronizer in its own domain, bypassed under
``test_mode``. Every flop has a synchronous reset, because the ASAP7 scan
flops have no reset pin. The core reset is pipelined from the synchronizer to
the partitions, which treat it as synchronous. The input readies fall at the
first edge at which the synchronized reset is low and rise only after the
last partition has left reset. The exact rules, including what a reset of one
domain alone does, are in the Interface chapter, section Resets.

The minimum length of either reset is four ``pclk`` periods (40 ns). The
``pclk`` side must see the core's reset state through its two-stage
synchronizer at any phase of ``pclk``. A level held for three ``pclk`` periods
is caught by at least two edges, so one of them samples it cleanly even when
the other meets it metastable. The fourth period covers the ``clk``
synchronizer in front of that crossing. On the ``clk`` side the reset only has
to reach the synchronizer, which then carries it down the pipeline, and 40 ns
is 42 ``clk`` cycles.

Power
-----

Idle standard-cell power, with the clocks running and no packet, must be at
most 15% of full load. Tap gating stops the tree of every idle partition, and
the top's group gates stop its idle groups. Idle and full-load power come from
the idle and workload bench runs on the same netlist and parasitics.

We take 1.8 mW for each ``fakeram_256x128`` (14.4 mW per lane) and 2.4 mW
for each ``fakeram7_2048x39`` (14.4 mW in the top), 72 mW of SRAM power in
all. The static IR drop is limited to 2% per rail and divided between the
levels as derived below.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Each lane accepts one tone every 16 cycles, so four lanes give one tone every
4 cycles when ``N`` is a multiple of 4. Otherwise lanes 0 and 1 own
``ceil(N/4)`` tones and set the pace of a symbol, which gives
``16 ceil(N/4) / N`` cycles per tone. At ``N`` = 234 they own 59 tones, so a
symbol takes 944 cycles, 4.03 cycles per tone. The 4-cycle goal is measured at
``N`` = 1960.

A four-stream 160 MHz packet at short guard interval has 1960 data tones per
13.6 us symbol (12.8 us plus 0.8 us guard interval). That is 14,450 cycles per
symbol, or one vector every 7.37 cycles, which we round to 7.4.

================================ =========================== ===================
stage                            rate                        cycles per vector
================================ =========================== ===================
FFT, four streams at 160 MHz     1960 vectors per symbol     7.37
``rx_`` port                     one beat every 2 cycles     2
four lanes, ``N`` = 1960         one tone each per 16 cycles 4
four lanes, ``N`` = 234          944 cycles per symbol       4.03
``llr_``, four 1024-QAM streams  one beat per cycle          4 (four beats)
QR engine                        one tone per 16 cycles      16 per tone, once
                                                             per packet
================================ =========================== ===================

The lanes run 1.84 times faster than the FFT and the ``rx_`` port 3.7 times.
A tone with four 1024-QAM streams has 40 soft bits, four beats, so at one tone
every 4 cycles the merger and ``llr_`` must send a beat in every cycle. These
rates hold at the survivor count ``K`` = 4, which is set (section Survivor
count). Above it the lanes are slower.

Symbol-buffer depth
~~~~~~~~~~~~~~~~~~~

A vector waits in the buffer until the QR engine has factored its tone. The
engine needs 16 x 1960 = 31,360 cycles for a 1960-tone packet, about 2.2
symbol times, while the vectors of later symbols keep arriving. We take the
engine to start when the packet's first vector arrives.

- Until the engine is done, vectors leave at its rate (one every 16 cycles)
  and arrive at the FFT's (one every 7.37), so the backlog grows by
  1/7.37 - 1/16 = 0.073 vectors per cycle.
- When the engine is done, 31,360 / 7.37 = 4,254 vectors have arrived and the
  1,960 of the first symbol have left, so 2,294 are buffered. This is the
  peak.
- After that the lanes take one vector every 4 cycles, and the backlog falls
  by 1/4 - 1/7.37 = 0.114 vectors per cycle.

============ =================================== ========= ======= ==========
cycle        event                               arrived   left    buffered
============ =================================== ========= ======= ==========
14,450       first symbol received               1,960     903     1,057
31,360       QR engine done                      4,254     1,960   2,294
51,420       buffer drained, packet continuing   6,975     6,975   0
============ =================================== ========= ======= ==========

The 4,096 vectors of the buffer leave a margin of 1,802 vectors (44%) above
the peak. At the FFT's rate that covers a further 13,290 cycles (12.5 us)
between the first vector and the engine's first tone, for estimates that come
late and for the engine's own latency. Packets of fewer than three symbols
peak lower.

The depth rests on the previous packet having left the buffer before the next
packet's first vector. The worst case is a packet of one symbol, whose last
vector leaves when the engine is done, 16,910 cycles (15.9 us) after it
arrived. That is shorter than the preamble of the next packet. A packet that
comes earlier is held off by ``rx_ready`` and loses nothing.

Symbol buffer to lane
~~~~~~~~~~~~~~~~~~~~~

A vector reaches the farthest lane's input register five cycles after its
read, one register per cycle:

===== =================== ==================================================
cycle stage               place
===== =================== ==================================================
1     SRAM access         the buffer macros (218 ps typical access)
2     read register       beside the buffer
3     spine register      on the spine, level with the lane
4     channel register    on the spine, one copy for the four lanes
5     lane input register inside the lane, within 15 um of its pin
===== =================== ==================================================

The macro's access time, 240 ps with the 10% derate of a typical-only view,
leaves room only for a short wire to the read register. The two spine hops
are stages inside the top's tree, and the last hop is a stage between levels.
The depth is the same for all four lanes, so the nearer lanes get the same
registers and the dispatcher and merger treat the lanes alike.

The lane's schedule relies on this depth because the top holds only two
vectors of credit per lane. To keep a lane at one tone every 16 cycles, the
loop from a read to the returned credit must close within two tone periods
(32 cycles):

- 5 cycles out to the lane's input register,
- at most 15 cycles waiting for the lane's factor-read slot,
- 4 cycles for the credit to come back through the lane's output register,
  the channel and spine registers and the dispatcher's credit counter,
- at most 2 cycles to the next odd read cycle.

That is 26 cycles, 6 within the limit. The floorplan must meet each hop in one
cycle rather than add a register.

Stage budgets
~~~~~~~~~~~~~

A stage is the logic and wire between two registers, counted as the timer
reports it with derates. We derive two budgets at SS, one for a stage whose
ends share a clock tree and one for a stage that crosses between levels.

================================================== ============= ===============
term (ps)                                          inside a tree between levels
================================================== ============= ===============
period                                             941           941
setup uncertainty                                  -30           -30
scan flop clock-to-output and setup at SS          -155          -155
skew, launch late against capture early            -50           -80
5% OCV on the clock paths after they part          -33           -53
5% OCV on the flop's own delay                     -8            -8
reserve for hold repair on boundary paths          0             -40
**budget**                                         **665**       **575**
================================================== ============= ===============

Inside one tree the sinks lie within 25 ps of a common target, which gives 50
ps of skew. Two clock paths may part right at the tap, so up to 330 ps of each
lies after the point where they part and takes the derate. Between levels the
skew is the 80 ps derived below, and up to 530 ps of each path lies after that
point. The hold checks between the spine and the lane port registers carry
the full skew and OCV of both trees, and the hold buffers they need add delay
on the setup path, so we hold back 40 ps on those stages.

Multipliers wider than 8x8 are split over two stages. SLVT cells are used only
where a path needs them, on at most 25% of the cells, and hold buffers stay
under 10% of the cell area.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition within 15 um of its
pin, and no combinational path crosses a partition. We split each boundary
stage at the pin, counted from the mean clock arrival of the level:

================= =========================== ===============================
direction         top                         partition
================= =========================== ===============================
into a partition  delivers by 65%, 612 ps     35%, 329 ps, pin to port
                                              register
out of a          65%, 612 ps, pin to its     drives by 35%, 329 ps
partition         capture register
================= =========================== ===============================

The partition's 329 ps hold a register's clock-to-output or setup and a few
micrometres of wire, so the partitions keep their slack at the boundary and
can be closed alone. The top's 612 ps carry the channel wire, which is the
long part. The two shares add to the period, and the flat timing over both
levels with extracted parasitics checks the whole stage against the 575 ps
above.

Hold across the boundary is budgeted as well. The top delivers every data
input of a partition at least a fixed delay after the partition's mean clock
arrival, at every corner, and the partition's SDC takes that figure as its
minimum input delay (``boundary_hold``), so the partition needs no hold
buffer in front of a port register. The port registers hang on leaves at
their tree's mean. At FF a partition needs:

================================================ ==============
term                                             at FF
================================================ ==============
5% OCV on the reference and capture clock paths  about 18 ps
(about 175 ps each)
port register off the mean, after routing        up to 25 ps
SDFH hold time                                   about 8 ps
hold uncertainty                                 8 ps
the flow's hold margin                           10 ps
pin to port register, less                       about 12 ps
minimum delay at the pin                         about 57 ps
================================================ ==============

The built design takes 50 ps, which the first derivation gave without the
OCV on the reference path and the flow's margin. It removed most of the hold
buffers in front of the port registers but not all (runs
``qr_engine_final_3`` and ``detector_lane_eco_7``), and the budget is to be
raised to 75 ps, the closure review's figure, which leaves room for the
35 ps that a port register stood off the mean in run ``detector_lane_eco_6``
(229.3 ps against the mean's 194.0 ps at FF with derates).

On the top's side, a channel register can be clocked up to 50 ps ahead of a
partition's mean (25 ps in its window, 20 ps of tap spread, 5 ps between the
levels' means), and its data reaches the partition's pin about 52 ps after
its own clock (SDFH clock-to-output about 40 ps, port buffer and wire). The
top's hold repair therefore adds up to about 75 ps in the channel, which its
612 ps of setup share carries. The flat run checks both sides at SS and FF.
Both modes carry the budget, since the channel's delay does not change with
the mode. Scan and reset pins carry none. Before the budget, in runs
``qr_engine_final_2`` and ``detector_lane_eco_6``, 145 of the QR engine's
input ports had hold buffers in front of their registers (598 in all) and
281 of the lane's (1,590).

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The limits are 595 ps of insertion delay and 100 ps of skew,
from the clock pin to any flop or SRAM clock pin. We measure at every corner
without derates, since OCV enters the timing checks.

- Insertion is at most 200 ps from the pin to a tap and 330 ps below a tap,
  530 ps in all, 65 ps under the limit.
- Tap arrivals lie within 20 ps of each other.
- Every sink of every tree, the top's included, lies within 25 ps of one
  common below-tap target, a 50 ps window.
- The mean arrivals of the levels lie within 5 ps of each other.

The windows alone bound any two sinks to 20 + 50 = 70 ps. Port budgets are
counted from each level's mean arrival, so we add 5 ps on each side of a
boundary for the means and budget 80 ps of skew, 20 ps under the limit.

The common below-tap target is 300 ps at SS, the mean sink arrival counted
from the level's clock pin without derates. The partitions' flow sets it as
``clock_insertion_target`` in ``flow/common/back_end.tcl`` and the top's flow
as ``below_tap_target`` in ``flow/pregel_demod/backend_settings.tcl``, and
the two must hold the same value. With the 25 ps window the latest sink lies
at 325 ps, within the 330 ps limit. A tree that the tree builder makes
shorter is brought up to the target by a chain of buffers between the clock
pin and its root. The chain is common to every sink of the level, so its
derates cancel in every check inside the level. The clock buffers are LVT, as the flops, so that the trees of all
levels scale alike between the corners.

Delay can only be added to a tree, so the common target would have to be set
by the latest branch that cannot be shortened. In the lane these are the
gated branches, whose means lay at 327 to 354 ps at SS (run
``detector_lane_cts_5``). Every level would then be balanced to that target,
with every sink within 25 ps of it and insertion within 595 ps. At SS that is
about 175 ps to the tap (run ``pregel_demod_final_6``), 350 ps below it and
25 ps of window, 550 ps in all. The other way is to move the gates up
towards the tap. Neither is built. Every tree today aims at 300 ps, and the whole
design's skew is 107.6 ps at SS against 100 ps (run ``own_checks_final_2``),
which the sign-off list holds open (row ``skew_insertion``).

IR drop
~~~~~~~

The limit is 2% of the supply per rail, 14 mV at 0.7 V. A cell in a
partition sees the drop of the partition's grid added to the drop of the
top's grid at the partition's M5 supply pins, so the levels share the limit:

========= ======= ========
level     share   at 0.7 V
========= ======= ========
top       1.2%    8.4 mV
partition 0.8%    5.6 mV
sum       2.0%    14.0 mV
========= ======= ========

The top is fed at the points where the chip's grid reaches its M7 straps, not
over whole straps, so its analysis uses those points as sources. It carries
each hardened partition's full-load power, SRAMs included, drawn at the
partition's M5 supply pins. A partition's own analysis is fed over its M5
pins.

The chip's grid meets the top where its M8 straps cross the top's M7 straps.
We take each net's M8 straps 43.2 um apart, VDD and VSS interleaved, with a
via stack onto every M7 strap that they cross, so each M7 strap is fed every
43.2 um. The integration notes require this pitch of the chip. The contact
points are generated from the top's straps into the sign-off configuration.

A lane draws 62.4 mW at full load (run ``detector_lane_eco_6``), 89 mA at
0.7 V, or 2.4 uA/um2 over its 37,190 um2. The current reaches the lane's
cells through these segments:

- M7: each 0.544 um strap serves a column 5.4 um wide, 13 uA per um of
  length, and is fed from both ends of each 43.2 um span. At 0.74 ohm/um
  the span drops 2.2 mV in the middle, less where the M6 mesh shares it.
- V6 and M6: the 0.288 um M6 straps cross every M7 strap of their net, and
  carry current sideways only between neighbouring M7 straps.
- V5: each lane has 35 M5 straps a net, crossed by 37 M6 straps of the same
  net, so 1,295 via arrays share 89 mA, 69 uA each, well under 0.1 mV.
- The lane's M5 straps: with a feed every 5.4 um, a 0.12 um strap (3.9
  ohm/um) drops about 0.2 mV between feeds.
- Inside the lane, from its M5 pins to its cells, the lane's own 0.8%.

The own IR script (``make own-ir``, run ``pregel_demod_ir_contacts_1``)
measures 1.2 to 1.7 mV at the lanes' and the QR engine's pins and 5.0 mV (0.71%) at the worst top cell, in the
clock buffers of the spine, on both nets. The grid, its via arrays and the
partitions' supply pins are therefore kept as they are. The sign-off command
ties a partition's whole current to the middle of each of its supply pin
shapes. On a lane's 198.7 um straps, the 2.5 mA of each strap then runs
through the last 2.1 um of 0.12 um M5 between the nearest M6 crossing and
that point, about 12 mV that no cell sees, since the lane draws its current
along the whole strap. The own script cuts each strap into pieces at the
M6 pitch, so that the current enters where it is drawn.

Survivor count
~~~~~~~~~~~~~~

``K`` is a parameter of ``detector_lane`` and of the model, with a default
value and an allowed range of 4 to 12. The top never overrides it. The lane's
rate, its size and the soft bits depend on it.

We set the default once, after the first synthesis. The lane is synthesized
at the planned value of 8 and then at neighbouring values towards 23,000
cells until its count passes 23,000. The value whose lane is nearest 23,000
cells becomes the default in the RTL and the model, the larger value on a
tie. ``make`` then regenerates the cases in ``tests/cases/`` from the model,
because every expected soft bit depends on ``K``, and the bench runs on the
new cases. The chosen value and the lane's cell count at each value tried
are recorded in this section.

The first three structures of the tree search gave one parent setup and one
selector to each of the eight levels, and their counts (Yosys, ASAP7 SS,
buffers included, lane size script at commit 9a9b606) grew with ``K`` all the
way, so ``K`` = 4 is the default. The present structure shares one setup unit
and one selector among the four I levels and another pair among the four Q
levels (Detector lane chapter). The counts in the table come from the lane
size script. At ``K`` = 4 the flow's netlist of the present RTL counts 45,222
logic cells in sign-off's count, under the lane's ceiling of 46,000 (run
``detector_lane_polarity_synth_6``). It gets there with leaf clock gates,
which the sign-off list holds open (row ``lane_leaf_clock_gates``).

=== ==================== ========== ================
K   structure            cells      cycles per tone
=== ==================== ========== ================
4   one setup and        106,154    16
    selector a level
6   the same             119,089    16
8   the same             135,655    16
4   shared by four       52,547     16
    levels (15ff23e)
8   the same             61,651     36
=== ==================== ========== ================

With the shared units a tone takes ``F`` cycles, 16 at ``K`` = 4. Above it
``F`` is the shortest frame of at least ``4K`` cycles in which the four
windows of each unit stay apart, 24 at ``K`` = 5, 44 at 8 and 56 at 12 (lane
bench, run ``detector_lane_rtl_place_12``), because each unit serves four
levels of ``K`` parents. The sign-off list holds this open (row
``lane_rate_above_k4``). The 36 cycles in the table are those of commit
15ff23e, before the stream went to 28 cycles. ``K`` = 4 is the only value
that meets the rate, so it is set.

RTL freeze
----------

The RTL was frozen at commit 0ae4306. Every later change to ``rtl/`` mends a
defect shown by a failing test, and the commit that makes it names that
test: the factor word's coding of ``S`` (commit 607d98a), the dispatcher's
owner check once a slot is released (e8d5a4d) and the push and status
handshakes across a core reset (403a7e3). The QR engine of that RTL is
laid out and signed off in runs ``signoff_clean_build_7`` and
``signoff_clean_build_9``, and the lane in run ``signoff_clean_build_8``
(run ``signoff_clean_build_9`` failed its electrical check on two nets); the
top is not signed off on it yet (see the README's status). An RTL change needs a
reason from a report, a review finding or a failing test. The lane's
leaf clock gates are the first such candidate, because their branches set
the lane's sinks apart from the common target (sign-off list row
``lane_leaf_clock_gates``).

The floorplan scripts derive the outlines from the netlists. The freeze fixes
them as follows, with the utilization they give.

================== ==================== ==================== ====================
level              die (um)             core (um)            utilization
================== ==================== ==================== ====================
``detector_lane``  183.168 x 203.040    178.848 x 198.720    54.9% placed
``qr_engine``      114.048 x 116.640    109.728 x 112.320    58.3% placed
``pregel_demod``   562.140 x 426.060    562.140 x 425.520    78% with the
                                                             partitions counted
================== ==================== ==================== ====================

The lane's figure comes from run ``detector_lane_groute_27``, the QR engine's
from ``qr_engine_nomem_place_2`` and the top's from
``pregel_demod_close_route``.
On the final databases the lane reads 56.7% and the QR engine 60.8%, over the
2% tolerance by their clock trees and hold buffers (run
``own_checks_final_2``), and the sign-off list holds both open (row
``utilization_channels``).
