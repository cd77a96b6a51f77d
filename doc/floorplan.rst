Partition floorplans
====================

Both partitions are built by the scripts in ``flow/common`` with the settings
and floorplan scripts in ``flow/detector_lane`` and ``flow/qr_engine``. The
outline of each is derived from its own synthesized area when the floorplan
stage runs, so it follows the RTL without a change to the scripts:

.. math::

   A_{core} = \frac{g \cdot A_{cells} + A_{macros}}{u}

where ``u`` is the utilization target (54% for the lane, 58% for the QR
engine, counted as OpenROAD reports it: cells, taps and macros over the core)
and ``g`` is the growth of the cell area from synthesis to placement (scan
swap, taps, port buffers and repair). We started from ``g`` = 1.30. Both
partitions grew by 11% in their first placed runs, so ``g`` is now 1.11 for
both (runs ``qr_engine_place_3`` and ``detector_lane_place_1``). It will rise
again once timing repair has real work on the lane. Every outline has a
2.16 um margin to the die and sides on a 2.16 um grid in height, which is a
whole number of rows (0.27 um) and of M4 tracks (0.048 um), and on a 0.432 um
grid in width (sites and vertical tracks).

Detector lane
-------------

The floorplan is drawn for ``u_lane0``, the north-west copy, whose edge facing
the spine is east. The top mirrors the other copies, so every copy keeps its
pins and clock pin towards the spine.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The eight ``fakeram_256x128`` (16.72 x 84 um, 267 signal pins on one edge on
M4, M1 to M4 blocked) stand in two rows of four at the south and north core
edges. Column ``c`` of the factor memory is the ``c``-th macro from the west,
bank 0 in the south row and bank 1 in the north row. The macro's clock,
enable and address pins lie at the top of its pin edge. The south row is
placed in ``MY`` and the north row in ``R180``, so that every pin edge faces
east into its own pin channel and the control pins of both rows lie next to
the band. The north row stands 0.024 um lower, which keeps its turned pins on
the M4 tracks. With both rows in ``MY``, the north row's clock pins were
84 um from the nearest clock buffer (run ``detector_lane_cts_1``). A partition has no M6, so the nets leave the
pin edge on M4 for a few micrometres and run vertically on M3 and M5 inside
the channel to the central band.

=============================== ==============================================
item                            value
=============================== ==============================================
macro pitch in x                16.72 + 10.0 um, on the 0.432 um grid:
                                x = 0, 26.784, 53.568, 80.352 um from the
                                core's west edge
pin channel (east of a macro)   10.06 to 10.10 um (at most 12)
macro to west, south, north     0 um (flush with the core edge)
core edge
central band                    198.72 - 2 x 84 = 30.72 um
core height                     2 x 84 + 30 um, rounded up to 198.72 um
core width                      from the area, at least the macro span of
                                107.1 um plus 24 um of logic
=============================== ==============================================

Each channel holds about 277 M3 and 208 M5 tracks for the macro's 267 nets,
less the M5 supply straps. Every gap beside a macro is either a channel of at
most 12 um or a logic area of at least 24 um (the band and the east part),
which ``scripts/check_floorplan.tcl`` checks.

The rows are cut over every pin channel (the taps' halo of 10.1 um in x), so
that it holds only routing. In the first global route the placer had filled
the channels with logic, whose nets then crossed the macro rows on M2 and M4,
and every overflowed gcell lay in the macro span. A placement blockage did
not keep the global placer out (run ``detector_lane_place_1``).

Pins
~~~~

Every pin is on the east edge on M4, at a pitch of 0.192 um (four tracks), in
one block centred on the band: factor beats first (north), then clock and
reset, vectors, soft-bit beats and the test pins (south). The 355 pins take
68 um. Clock and reset sit at the middle of the edge, where the top's tap
reaches the lane.

Size
~~~~

The lane is above its plan, so its outline is wider than the top's
quadrant allows:

======================== ========== ================ ================ ================
figure                   plan       RTL 9a9b606      RTL 95acb03      RTL 95acb03,
                                    (``K`` = 4)      (``K`` = 4)      clock gating
======================== ========== ================ ================ ================
structure                           one setup and    shared setup     shared setup
                                    one selector a   units and        units and
                                    level            selectors        selectors
cells after synthesis    23,000     122,649          58,864           45,763
core                     135 x 200  266.1 x 198.7 um 183.2 x 198.7 um 169.8 x 198.7 um
run                                 ``detector_      ``detector_      ``detector_
                                    lane_place_2``   lane_place_8``   lane_place_17``
======================== ========== ================ ================ ================

The height is fixed by the macro rows, so the excess goes into width. The
placement of 95acb03 reads -282.7 ps, spread over the I unit's products, the
columns' rounding, the selectors' step loop and the soft bits' rounding,
each a stage of 20 to 30 gates (``detector_lane_place_8`` and the record
``detector_lane_place_3``). That is an RTL matter. With clock gating the
worst paths are the I unit's centre product and the selectors' step loop, 28
gates long (``detector_lane_place_18``).

QR engine
---------

The engine has no macros. Its core is square, and its pins are placed by
interface:

========================= ====== =============================================
pins                      edge   reason
========================= ====== =============================================
``est_*``                 west   the estimates come from the die's west edge
``fq_*``                  east   the factor beats leave for the lanes, so the
                                 engine runs west to east and keeps the two
                                 128-bit buses on opposite sides
``clk``, ``rst_n``,       south  the H-tree reaches the spine centre from the
``scan_*``, ``test_mode``        south, and the clock pin is in the middle
========================= ====== =============================================

Pins are on M4 on the east and west edges and on M5 on the south edge, at
0.192 um. The reworked RTL at 95acb03 synthesizes to 41,839 cells, placed at
58.3% (run ``qr_engine_place_12``).

Power grid
----------

Both partitions have M1 and M2 rails on every row and VDD/VSS strap pairs on
M5 (0.12 um wide, 5.4 um pitch), which are the supply pins. The top joins them
from M6 and M7. The lane's SRAMs bring VDD and VSS as M4 bars across their
width. The M5 straps cross them and get M4 to M5 vias. Straps that fall on a
macro's pin edge get no via there (PDN-0110, 438 places). Every macro is still
joined by the other straps, and ``check_power_grid`` passes on both nets.

Scan
----

After the floorplan every ``DFFHQNx1..3`` becomes the ``SDFHx1..3`` of the
same drive and flavour, with ``SE`` on ``scan_en``. After global placement the
flops are taken in a serpentine through 5.4 um stripes and cut into four
chains of equal length, ``scan_in[i]`` to ``scan_out[i]``. ``SDFH`` has only
``QN``, so every link inverts. A chain never ends on a flop whose name marks a
synchronizer's first stage (``meta``). Neither partition has one today.

Placement
---------

Placement has two stages. Global placement with the scan stitch writes
``4_1_global.odb``. The repair stage then buffers the ports, repairs slew,
capacitance and fanout (at most 24, which builds the scan-enable tree) without
SLVT, runs a bounded timing repair that may use SLVT, legalizes, joins the
new cells to the supplies and writes ``4_place.odb``. Its last step is the
set of checks that fail the stage: an SDC name that matches nothing, an
unconstrained endpoint (``check_setup``), a macro that is not fixed, lies off
the grid or outside the core, or overlaps another, and a supply pin off its
net or a grid that ``check_power_grid`` finds open. Each was seen to fail on a
doctored input (``placement_checks_bad_input``).

============================= ================== ==================
setting                       detector lane      QR engine
============================= ================== ==================
timing-driven global          no (runtime in CI) yes
placement
routability-driven global     yes                no
placement
placement density             0.60               0.65
scan-enable tree by location  yes                no
timing repair                 10% of failing     5% of failing
                              endpoints, 10      endpoints, 5
                              passes             passes
timing repair skipped beyond  -900 ps            -450 ps
============================= ================== ==================

The lane's scan enable is built as a tree by location before the fanout
repair: one ``BUFx4`` for each group of at most 24 loads in a 12 um tile,
then tiles of 24 and 48 um (397, 40 and 13 buffers). The fanout repair alone
made a chain of buffers in series, on which 3,280 ``SE`` pins missed at
placement (run record ``detector_lane_place_16``). Routability-driven
placement keeps the column logic from piling up at the columns' pin edges
in the band, where the global route overflowed (run record
``detector_lane_place_17``). The lane repairs 10% of its failing endpoints in
up to 10 passes. That takes a minute more than the former bound of 2% in 3
passes and gained 114 ps (run record ``detector_lane_place_18``).

The timing repair bound keeps the stage's runtime known when the RTL still
has long paths. On the QR engine a step of the repair takes about 0.6 s,
and the lane's placement stage must fit into CI.

Placed results
~~~~~~~~~~~~~~

At SS with 5% OCV, 30 ps uncertainty, ideal clocks and placement parasitics:

=================== ================= =================
figure              detector lane     QR engine
=================== ================= =================
RTL                 0ae4306, clock    95acb03
                    gating
cells               50,356            42,586
WNS                 -7.8 ps           -26.3 ps
TNS                 -0.07 ns          -2.5 ns
worst hold          +12.4 ps          +12.5 ps
utilization         54.9% (54%)       58.3% (58%)
SLVT share          0.3%              0.5%
global route        0 overflow        0 after the tree
run                 ``detector_lane_  ``qr_engine_
                    groute_27``       place_12``
=================== ================= =================

.. figure:: images/detector_lane_placed.png

   The placed lane: macros in two rows at the west, cells in the band and
   east of the macro span (``make -f mk/flow.mk detector_lane-images``).

.. figure:: images/detector_lane_congestion.png

   Global-route usage of the lane, blue under 20% to red at 100% and above,
   summed over M2 to M5 in each gcell.

The lane's global route has no overflow (``detector_lane_groute_27``), which
review R1 asks for. The router crosses a macro with any net whose box lies
over it, so every cell on a bank's data, address and enable pins, and the word
register that it feeds, is placed in the band at the bank's own channel
mouth before a second global placement (record ``detector_lane_groute_24``).
Hold is reported only. It is measured before the clock tree and before hold
repair. Both partitions are within 5% of the period.

Clock tree and routing
----------------------

After placement both partitions run the same stages, one script and one
database each: clock tree (``5_1_cts``), global route (``5_2_groute``),
detailed route (``5_3_route``), fill (``6_1_fill``), ECO (``6_2_eco``) and
the final database (``6_final``), which is streamed to GDS with the platform's
cell layouts. ``make LEVEL-final`` runs them up to the final database and
``make signoff-LEVEL`` runs the whole sign-off on it.

- The tree is built from LVT buffers with the clock wires estimated on M5,
  because the platform's clock wire estimate is almost three times M5's
  resistance. Where synthesis has gated the registers, the builder keeps the
  same number of levels on gated and free branches, and a delay buffer chain
  in front of each early gate then brings the mean of its registers to that
  of the ungated ones.
- SRAM clock pins are taken off the clock net before the tree. Each gets its
  own BUFx12f after it, fed from a pin of the ungated tree within 90 um whose
  arrival brings the pin 40 ps ahead of the registers' mean, which gives the
  SRAM inputs part of their 50 ps hold (run ``detector_lane_cts_1``). In
  the lane that buffer's wire ends at a BUFx8 beside the SRAM's clock pin
  (``flow/detector_lane/cts_settings.tcl``). Loaded with the pin's 25 fF, the
  long wire came out up to 80 ps later than the tree's M5 estimate once
  routed, and column 2 bank 1's SRAM was clocked after its registers. With
  the second buffer the global route's estimate puts every SRAM pin 20 to
  36 ps ahead of the registers' mean at SS with a slew of at most 40 ps, and
  the tree stage needs 3,511 hold buffers instead of 4,465 (run
  ``detector_lane_sram_clock_1``).
- Scan chains are stitched clock net by clock net, so that a chain changes
  clock gate only once per gate and the gates' skew does not fall on the scan
  links.
- A chain of delay buffers between the clock pin and the tree's root brings
  the mean insertion up to the common target of the specification's section
  Clock insertion and skew. The chain is sized on estimated wires, so a level whose extracted
  tree reads faster aims it higher by that amount (20 ps on the QR engine,
  none on the lane).
- The SDC is read again once the tree is built, so that the port budgets
  count from the registers' mean clock arrival. Setup is then repaired at SS
  within the placement bounds, and hold at SS and FF with a 10 ps margin, on
  placement parasitics and again on the global route's wires.
- The kit has no antenna rules and no diode cell, so the antenna check after
  global and detailed routing fails the stage on any violation instead of
  repairing it.
- Fill uses plain fillers of every flavour. Decap cells would bring M1 next
  to routed wires.
- The ECO stage extracts the filled database with sign-off and repairs
  setup with a 10 ps margin at SS, by sizing and pin swaps alone, and hold,
  slew and load where they fail, on the routed wires. It writes the database
  unchanged when nothing fails. Up to four rounds run, each on sign-off's
  extraction of the routes that the round before left (``6_2_eco`` to
  ``6_5_eco``); the QR engine takes two and the lane four.
- The lane's second round routes every signal net again from the
  incremental global route's guides, with the clock nets' wires kept, and
  puts a repeater on each net that the router sent round the SRAMs and that
  still breaks the slew limit after the design repair, at the centre of its
  route guide farthest from its pins. That route stops after 24 passes,
  and the nets at and round its markers lose their wires and are routed
  again, up to three times, with the signal nets of every cell within 1, 2
  and then 3 um of a marker. Run to 64 passes in run
  ``signoff_clean_build_7``, it held 3 markers from its 41st pass, and each
  later pass took 15 to 50 minutes. In run ``signoff_clean_build_8`` it
  reached 0 markers in its seventh pass, so neither the bound nor the
  retries have yet been seen at work in this round.
- The lane's third round first moves the buffers that drive nets on its
  failing setup paths whose routes stray 20 um or more from their pins
  (round the SRAMs, where the channel mouths are full): a buffer with one
  load goes beside it, outside the macro where the load is an SRAM pin, and
  a buffer with more loads goes to their mean. Their nets and the nets into
  them are routed again. Routed again in place, such nets kept their
  detours (run ``eco_detour_probe_1``); once their buffers had moved they
  came back short (run ``eco_detour_probe_2``). The round's slew and hold
  repairs leave those nets alone, since the timer still holds their old
  routes' parasitics. The round then repairs setup
  by swapping the cells of each failing path to SLVT, which keeps their
  outlines, pins and wires, slew and load where they still fail (with the
  same repeaters on detours), and hold where it is under 3 ps, up to 3 ps.
  It routes the few nets it touches with every other wire in place. The
  design and setup repairs change nets whose sign-off parasitics the timer
  keeps, so hold after them is judged on the next round's extraction (run
  ``detector_lane_eco_8``).
- The lane's third round also splits each leaf net of the clock tree whose
  registers read over 55 ps of slew at TT, 5 ps under sign-off's clock
  limit. The global route lays the leaf nets, those that reach registers, on
  the signal layers M2 and M3, and only the nets above them on M4 and M5, so a
  leaf that spans tens of microns loses its slew on resistive wire: 22 pins
  up to 124.2 ps in run ``signoff_clean_build_5``, the worst 12 registers
  over 64 x 32 um from one BUFx16f. The registers are cut in two across the
  longer side of their box, and the half farther from the leaf buffer moves
  to a copy of that buffer, fed from the same net and placed at the half's
  centre. The copy keeps the stage count of every register, so the split
  moves the arrivals by the wire alone. Smaller clusters in the tree stage
  gave more such pins (run ``lane_cts_cluster_trial_1``). In a trial on the
  routed QR engine with the limit set to 28 ps, the round split five leaves
  and routed them without a marker, and sign-off then read 27.9 ps of clock
  slew at worst against 30.6 ps before, with setup and hold still met (run
  ``qr_leaf_split_trial_1``).
- The round's own hold repair runs after the split and sees the split
  leaves' new nets without wires, and the old nets with sign-off's
  parasitics less the moved pins, so the moved registers' arrivals are
  judged there on an estimate. The extraction of the next round judges them
  on the routed wires.
- The lane's fourth round repeats the third on sign-off's extraction of the
  third's routes, but splits only clock leaves over sign-off's limit of
  60 ps at TT. In run ``signoff_clean_build_8`` the final stage read setup
  -14.5 ps at SS on nine endpoints of column 0, hold -1.8 ps at FF and seven
  pins over the slew limit after the third round.
- After the last round, a slew stage (``6_6_slew``) extracts that round's
  routes with sign-off again and gives each net still over the slew or load
  limit at any corner one repeater halfway between its driver and its
  farthest load, where a row lies, and routes the repeater's nets again. In
  run ``signoff_clean_build_9`` two nets of the lane stayed over the limit
  after its fourth round, and the lane failed sign-off's electrical check on
  them: a BUFx12 drove two AND3 inputs 74 um away through route guides that
  climb to the die's top edge (487.8 ps at SS against 320), and an AO21x2
  drove an SRAM address pin 13 um away through about 210 um of guides
  (332.6 ps). The round's detour repeaters had passed them by, since no
  guide of either detour lies on a row outside the SRAMs. The stage leaves
  a database unchanged where nothing fails (the QR engine's in that run).
- In every round that keeps the clock wires (the QR engine's, and the
  lane's second to fourth) the router holds the clock nets to the LEF's
  spacing, as sign-off does, not to the double spacing that the tree stage
  gives their root nets. Kept on, that rule left 353 markers
  beside the root nets that the router could not clear, and that sign-off's
  DRC passed (run ``eco_round3_replay_1``).
- A round that changes no net keeps every route and runs no detailed route.
  A round whose route ends with markers routes again the nets they name and
  the signal nets of the cells within 1 um of them, and within 2 um the
  second time. Routed again alone from the same guides, the nets of the QR
  engine's 20 first-round markers came back to the same 20 (run
  ``signoff_clean_build_3``).
- The final stage writes the database, DEF and netlist before the extraction,
  which drops the router's patches, and reads the SPEF once for each corner.

QR engine results
~~~~~~~~~~~~~~~~~

At SS, TT and FF with 5% OCV and sign-off's extracted parasitics, on the
final database after the ECO (run ``qr_engine_tree_1``, netlist with
register arrays mapped by element):

=========================== ==================================================
figure                      value
=========================== ==================================================
setup at SS                 +5.6 ps (-12.7 ps before the ECO)
hold at SS, TT, FF          +19.8, +10.1, +2.9 ps
insertion at SS             296.9 ps mean, 286.2 to 312.2 ps (target 300 ps)
insertion at FF             172.5 ps mean, skew 17.2 ps
clock buffers               552, five of them in the root delay chain
hold buffers                1,823, 1.78% of the cell area
SLVT                        0.8% of the cells
utilization                 60.8%
static IR drop              0.26% on VDD, 0.35% on VSS (0.8% allowed)
power at TT                 27.81 mW on the workload run
router markers, DRC, LVS    0, clean, clean
detailed route              43 minutes on four threads
ECO stage                   28 minutes, 17.4 GB
=========================== ==================================================

The first final database of this netlist (run ``qr_engine_final_1``) had the
root chain sized on estimated wires alone and a mean insertion of 272.4 ps.

.. figure:: images/qr_engine_routed.png

   The routed QR engine, M3 (red), M4 (green) and M5 (blue) with the supply
   straps, estimate pins on the west edge and factor pins on the east edge
   (run ``qr_engine_tree_1``, drawn by ``make qr_engine-image``).

Detector lane results
~~~~~~~~~~~~~~~~~~~~~

At SS with 5% OCV, on the placement with every bank's pin logic at its
channel mouth (run ``detector_lane_groute_27``), after the tree (run
``detector_lane_cts_6``, placement parasitics) and after the global route
(run ``detector_lane_groute_cts_7``, global-route parasitics). These figures
are estimates.

=========================== ==================================================
figure                      value
=========================== ==================================================
setup after the tree        -3.3 ps, -13.3 ps TNS
setup at global route       -49.6 ps, -6,266.4 ps TNS (open)
hold at SS, FF after the    +27.0, +4.6 ps
tree
hold at SS, FF at global    -3.0, -54.2 ps, left to the ECO stage (open)
route
insertion at SS after the   307.2 ps mean, 253.4 to 349.5 ps
tree
insertion at SS at global   260.6 to 367.4 ps, skew 106.8 ps (open)
route
hold buffers                4,481, 3.69% of the cell area
global-route overflow       0 after the tree, with 50 extra iterations
detailed route              0 markers after 22 passes, 1 h 50 min on four
                            threads, 20.1 GB (run ``detector_lane_route_2``)
=========================== ==================================================

The global route after the tree needs more than its usual 10 extra iterations,
because the hold buffers and write-data repeaters crowd the corners where the
channels open into the band. The stage for the lane therefore allows 50 and
leaves the hold repair to the ECO stage, whose repair on the global routes
had not converged after an hour (``flow/detector_lane/groute_hook.tcl``).

Almost all failing hold sits on one macro. Column 2 bank 1's SRAM clock
driver stands 40 um west of its pin, and its net detours through the band, so
its clock arrives 86 ps later than planned at SS and 101 of its write-data
inputs fail hold at FF. The setup misses have a late launch clock (for
example ``g_column[0].u_column.round_im_reg``, 79 ps after its capture
register), which the tree's skew explains.

The ECO stage repairs both on the sign-off parasitics. Its detailed route over
the existing wires stopped with DRT-1231 on an untouched pin (run
``detector_lane_eco_2``), so every net now loses its wires and is routed again
from a new global route. With 1,182 hold buffers that route left 111 overflow
around column 2's band and was stopped at 1,354 violations (run
``detector_lane_eco_5``). With the buffer beside each SRAM clock pin (above)
the round adds 692 hold buffers, its global route has no overflow and its
detailed route reaches 0 markers after 15 passes, so ``make`` now builds the
lane's final database, GDS and views through the ECO (run
``detector_lane_eco_6``).

Its full sign-off run passes 24 checks, DRC, LVS and clocks among them, at SS
with 5% OCV on the sign-off extraction (run ``detector_lane_eco_6``):

=========================== ==================================================
figure                      value
=========================== ==================================================
setup                       -121.8 ps, 67 endpoints, 58 of them from input
                            ports, and -6.1 ps inside the lane (open)
hold at TT, FF              -0.4 ps, -9.1 ps, 15 endpoints at FF (open)
clock slew                  passes
data slew at SS             17 pins over 320 ps, the worst 477.5 ps (open)
insertion at SS             286.6 ps mean, 241.7 to 343.1 ps (final stage)
utilization                 56.7% with the tree and hold buffers
power at TT                 62.4 mW on the workload (typical-only SRAM
                            models, estimate)
router markers, DRC, LVS    0, clean, clean
=========================== ==================================================

The input ports' misses come from the tree and the order of the stages. The
ungated port registers hang on late leaves (``vec_format_q[12]`` at 229.3 ps
at FF against the mean's 169.9 ps), so their hold against an input delay of
0 from the mean needs buffers, which cost about twice as much at SS:
``vec_data[33]`` carries seven and reads hold +83.2 ps at FF and setup
-121.8 ps at SS. The ECO's clean route lays the clock nets again after its
hold repair, and every stage reads the SDC before the parasitics, so the
reference register nearest the mean is picked on arrivals without wires.

.. figure:: images/detector_lane_routed.png

   The routed lane, M3 (red), M4 (green) and M5 (blue), with the SRAM rows in
   the west and the logic in the east (run ``signoff_clean_build_9`` at commit
   7f5bd57, after the four ECO rounds and the slew stage; drawn from the GDS by
   ``make detector_lane-image``).

Partition views
---------------

``make views`` writes the hand-off views of each routed partition to
``build/views/LEVEL``, where the top's flow and sign-off pick them up: the
abstract ``LEVEL.lef``, the GDS, the final netlist, the SPEF of each corner,
the SDC and a timing model for SS, TT and FF (``LEVEL_ss.lib`` and so on).
The abstract blocks every layer that the partition uses, so the top routes
over it on M6 and M7 only. Each timing model is written in a session that has
only its own corner loaded, because with several corners loaded the fast view
takes the slow clock-to-output. The SDC is handed off without its driving
cells, and the models are written from it, because ``write_timing_model``
counts a port's driving cell into every arc. The kit has one set of
extraction rules, so the three SPEF files are the same.

``make views VIEW_SOURCE=place`` writes the abstract and the three timing
models from the placed database instead, with ideal clocks and placement
parasitics, so that the top can start while a partition is not routed. Those
figures are estimates.
