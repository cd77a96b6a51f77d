Top-level floorplan and clock distribution
==========================================

The top level is a rectangle of 465.80 x 420.12 um (ratio 1.109) with a
detector lane in each quadrant and a vertical spine between them. The spine
holds the symbol buffer in the north, the QR engine below it and the top's own
logic (dispatcher, merger, APB block, reset pipeline and activity controller)
in the south. Every figure below comes from the scripts in
``flow/pregel_demod`` and the runs recorded in ``runs/``. The lane and QR
engine outlines are the planned ones, read from interim abstracts, so every
figure that depends on them is an estimate. The lanes have no views of their
own yet. The QR engine's routed views exist, but the H-tree's centre branch
does not yet fit its outline, so the top still uses the interim one.

.. list-table::
   :header-rows: 1

   * - object
     - size (um)
     - orientation
     - lower left (um)
   * - ``u_lane0`` (north-west)
     - 135.0 x 200.0
     - R0
     - 10.000, 215.808
   * - ``u_lane1`` (north-east)
     - 135.0 x 200.0
     - MY
     - 320.804, 215.808
   * - ``u_lane2`` (south-west)
     - 135.0 x 200.0
     - MX
     - 10.000, 4.360
   * - ``u_lane3`` (south-east)
     - 135.0 x 200.0
     - R180
     - 320.804, 4.360
   * - ``u_qr``
     - 152.0 x 36.0
     - R0
     - 156.912, 201.312
   * - six ``fakeram7_2048x39``
     - 20.33 x 166.6 each
     - MY (bank 0), R0 (bank 1)
     - row from 156.912, 249.216

The mirrored copies turn their pin edge and clock pin to the spine, so the
four lane clock pins lie symmetric about the die centre. Partitions and SRAMs
are placed with ``place_macro``, which puts their pins on the top's tracks,
and are then fixed.

Die and spine
-------------

The spine is sized from what it holds. Its widest content is the symbol
buffer: one row of six macros in three facing pairs, each pair holding slice
``s`` of both banks around a 10 um pin channel that takes the slice's write
drivers and its read register.

- spine = 6 x 20.33 + 3 x 10 = 151.98 um
- width = 2 x (10 edge + 135 lane + 11.9 spine channel) + 151.98 = 465.78
  um, rounded to 465.80 um on a two-site grid
- height = 2 x (4.32 edge + 200 lane) + 11.6 waist = 420.24 um, rounded to
  420.12 um on two rows

The spine and waist channels are set 0.1 and 0.4 um under 12 um, so that they
stay under the limit after the grid snaps.

The QR engine is planned at the spine's width, 152 x 36 um (5,472 um2, which
holds its 21,000 cells at about 58%). It sits one 12 um channel below the
buffer, so its channels to the lanes are the same 12 um as the buffer's. The
south part of the spine, 152 x 197 um below the QR engine, is the top's logic
region and holds no hard object.

Ratio against channel width
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks for a die near 1.3:1 and for channels of at most 12
um. Both cannot hold with the planned lane. A lane cannot be lower than about
200 um, because its two rows of ``fakeram_256x128`` (84 um tall) and the
logic band between them take 198 um, and its width follows from its 54%
utilization. The die height is therefore fixed at about 421 um, and 1.3:1
asks for 547 um of width.

.. list-table::
   :header-rows: 1

   * - option
     - die (um)
     - ratio
     - area (um2)
     - cost
   * - spine sized from its contents (chosen)
     - 466.0 x 420.7
     - 1.11
     - 196,040
     - none
   * - spine widened to reach 1.3:1
     - 546.9 x 420.7
     - 1.30
     - 230,060
     - 52 um channels beside the buffer, 17% more area
   * - lanes widened to reach 1.3:1
     - 546.9 x 420.7
     - 1.30
     - 230,060
     - lanes 175.5 um wide at 41.5% utilization, 17% more area

We keep the channel limit, because its reason (the second demodulator on the
same die) is an area reason and the 1.3:1 ratio would cost 17% of the area
either way. The ratio is 1.11.

The die is derived from the lane's abstract (``geometry.tcl``), so a new lane
outline changes the ratio without any change to the scripts. With the lane
200 um tall, as its two SRAM rows require, and every channel at its present
width, the die reaches 1.3:1 at a lane width of 175 um:

- height = 2 x (4.32 + 200) + 11.6 = 420.2 um
- width for 1.3:1 = 546.3 um = 2 x (10 + W + 11.9) + 151.98, so W = 175.3 um

A lane of 175 x 200 um (35,000 um2) fills the die at 1.3:1 with no channel
wider than 12 um. The lane placed at its present size (266 x 199 um core)
would give about 736 x 426 um, a ratio of 1.73. A lane shrunk to its planned
135 um keeps 1.11, and only a lane between the two lands near 1.3.

Channels
--------

Channels are measured between the outlines of partitions, SRAMs and the die
edge in the floorplan run. Each holds the top's cells that belong beside it.

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - contents
   * - west edge to ``u_lane0`` and ``u_lane2``
     - 10.00
     - ``hest_`` and ``rx_`` port registers
   * - east edge to ``u_lane1`` and ``u_lane3``
     - 10.00
     - ``llr_`` output stage
   * - lanes to the symbol buffer
     - 11.91
     - channel registers, lane pins
   * - lanes to the QR engine
     - 11.91 (west), 11.89 (east)
     - channel registers, lane clock taps
   * - waist, north to south lanes
     - 11.45
     - input registers and buses to the spine
   * - inside a buffer pair
     - 10.00
     - write drivers, read register
   * - symbol buffer to QR engine
     - 11.90
     - buffer read path to the spine registers
   * - north edge to lanes and buffer
     - 4.31 and 4.30
     - supply rails only
   * - south edge to the south lanes
     - 4.36
     - supply rails only

Buffer pairs stand back to back without a channel. The QR engine is 0.010 um
east of the spine's centre, where ``place_macro`` put its pins on track.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - ``hest_*`` (130)
     - west
     - M4
     - centre - 40 to centre - 1
   * - ``rx_*`` (130)
     - west
     - M4
     - centre + 1 to centre + 40
   * - ``llr_*`` (66)
     - east
     - M4
     - centre - 20 to centre + 20
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - south
     - M5
     - spine's west edge + 2 to centre - 4
   * - ``clk``
     - south
     - M7
     - at the die's centre line, x = 232.91
   * - ``pclk``, ``presetn``, ``apb_*``
     - south
     - M5
     - centre + 4 to the spine's east edge - 2

The inputs enter at the waist. The estimates go to the QR engine, and the
vectors take the upper half because they go on to the symbol buffer. Neighbour
pins are six tracks apart. Each ``hest_``, ``rx_`` and ``llr_`` register, with
any gate between it and its pin, is placed beside its pin and held there
through global placement (``place.tcl``). ``llr_ready`` is the exception: it
drives the two-entry output stage (11 cells), which is left to the placer.

Scan
----

The top's flops are swapped for ``SDFH`` after the floorplan and stitched by
location after global placement, with the partitions' scripts. Each flop goes
to the group of the clock port that reaches it through buffers and clock
gates, and each group is cut into chains of equal length along a serpentine
through 5.4 um stripes:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 20, 21, 22
     - ``clk``
     - 1,444, 1,443, 1,444
   * - 23
     - ``pclk``
     - 265

Chains 0 to 19 run through the partitions. No chain ends on a synchronizer's
first stage. ``scan_in[23]`` and ``scan_out[23]`` are timed against ``pclk``
in both modes, the other test pins against ``clk``. The four chains shift on
the placed netlist (run record Top scan chains).

Clock distribution and track plan
---------------------------------

``clk`` enters on M7 at the die's centre line on the south edge. The H-tree
runs up the centre line on M7 to the die centre (232.90, 210.06), across on M6
to the two lane tap columns, which stand in the spine channels 6 um from the
lane edge, and up and down on M7 to the four lane clock pins. The die centre
lies over the QR engine, so the tree's centre buffer stands in the first free
row below it, and the branch to the QR engine's and the top's taps runs down
the trunk's corridor.

.. list-table::
   :header-rows: 1

   * - segment
     - layer
     - from (um)
     - to (um)
   * - trunk
     - M7
     - 232.90, 0
     - 232.90, 210.06
   * - cross bar
     - M6
     - 150.85, 210.06
     - 314.95, 210.06
   * - west riser
     - M7
     - 150.85, 175.36
     - 150.85, 244.81
   * - east riser
     - M7
     - 314.95, 175.36
     - 314.95, 244.81
   * - centre branch and its arms
     - M7
     - 232.90, 200.3
     - 232.90, 107.7

Each segment is reserved by a routing blockage 1.28 um wide (20 M7 tracks) in
the floorplan, ahead of any signal, so the placer's routing estimate keeps the
buses off these tracks. The power grid is cut around the reservations. The
H-tree script (``htree.tcl``, run in the clock tree stage) opens them again,
and the global router takes the H-tree nets first, on M6 and M7 only, because
it routes clock nets without register sinks ahead of the rest. The H-tree nets
carry a rule of double width and spacing.

The script finds its objects by query: the lanes and the QR engine by their
masters, the gate in front of each from the net on its ``clk`` pin, the top's
tap as ``u_tap_top.u_buf``, the centre from the die box, and the cross bar and
riser columns from the floorplan's corridors. Every tap sits behind the same
cells:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - place
     - load
   * - root
     - ``htree_root``, ``htree_trunk`` (BUFx16f)
     - at the pin and half way up the trunk
     - 100 um of trunk each
   * - centre
     - ``htree_centre`` (BUFx16f)
     - first row below the QR engine
     - cross bar and centre branch
   * - branch
     - ``htree_west``, ``htree_east``, ``htree_middle`` (BUFx12f)
     - ends of the cross bar, 58 um down the trunk
     - two taps on arms of 34.75 um
   * - tap
     - ICGx2 of each ``clock_gate``, BUFx4 of ``clock_buffer``
     - on the risers level with the lane pins, on the centre branch
     - the partition's clock pin, the top's tree

The west and east branches are mirror images of each other, so the four lane
taps need no matching. The centre branch buffer is placed 58 um from the
centre buffer instead of the lanes' 92 um, because the QR engine's gate must
then drive only 24 um to its clock pin. That length was trimmed on the tap
report (run ``pregel_demod_cts_1``).

The top's tap drives the two group gates and two buffers matched to the tap,
one for the top's registers and one for the symbol buffer's SRAMs, which the
tree builder would otherwise put on a macro tree of their own. The builder
then runs on these four nets and on ``pclk``, and buffers are added at each
subtree's root until its mean insertion reaches the common target (300 ps at
SS), or the slowest subtree's where that is higher.

.. list-table::
   :header-rows: 1

   * - figure (ps, no derates)
     - SS
     - TT
     - FF
     - limit
   * - tap arrival spread
     - 29.9
     - 19.7
     - 12.6
     - 20
   * - pin to tap
     - 147.8 to 177.7
     - 116.8 to 136.5
     - 100.8 to 113.4
     - 200
   * - top's sinks below the tap, mean
     - 393.9
     - 289.5
     - 232.0
     - target 300 at SS
   * - top's sinks below the tap, range
     - 316.2 to 515.1
     - 225.5 to 408.6
     - 170.1 to 352.0
     - target +- 25

These figures come from the extracted wires of the routed top on interim
partition views (``make top-final-taps``, run ``pregel_demod_route_7``), so
they are estimates. The routed H-tree meets the pin-to-tap limit at every
corner. Placed estimates of the same H-tree read 205.5 to 257.6 ps at SS
in different runs, with its cells, places and rule unchanged, so only the
extracted figure is judged. The QR engine's tap and the top's tap now arrive 21
and 30 ps before the lanes' at SS, so the centre branch must be lengthened or
slowed before the spread meets 20 ps. Its 58 um were trimmed on a placed
estimate.

The top's own tree misses the common target. Its four subtrees are padded to
the slowest, the packet gate's, and the packet gate's sinks at the die edges
come 55 to 60 ps after those inside:

.. list-table::
   :header-rows: 1

   * - packet gate's sinks at SS
     - count
     - mean below the tap (ps)
   * - inside the die
     - 3,138
     - 380.4
   * - west edge (``hest_``, ``rx_`` registers)
     - 281
     - 442.2
   * - east edge (``llr_`` output stage)
     - 88
     - 434.3

The tree builder keeps its buffers off the partitions and clusters the edge
registers with sinks in the spine channels, so their leaf nets run up to 230
um and 76 of their clock pins break the 320 ps slew limit. Those late port
registers are also why the hold repair puts up to seven buffers in front of
each input register and 19 on ``llr_ready``. A branch of its own from the
packet gate for each die edge, with its leaf buffers in the edge channel,
would serve the tree, the hold buffers and the output stage's setup together.
Repeaters on the tree's long wires, now run after the tree builder, clear the
clock-pin slew in the placed estimate and bring the hold left after the tree
from -142.9 to -48.9 ps (run record Top clock tree with repeated leaf wires),
but the edge sinks stay about 40 to 65 ps behind the inside ones. At global
route the functional mode then reads -106.7 ps of setup at SS, with
``llr_ready`` no longer among the worst paths, and -20.1 ps of hold at FF
(run ``pregel_demod_groute_4``). That tree has not been routed yet.

The routed QR engine (114.05 x 116.64 um) covers the die centre, which moves
the centre buffer 80 um south and the top's tap to 27 um from the south edge.
On its views the taps spread by 79.6 ps and the top's subtrees reach 538.6
ps before pads (run record Top clock tree on the QR engine's routed views),
so the top still routes on the interim QR view until the centre branch is
laid out again.

The factor bus (QR engine to the lanes) and the vector bus (symbol buffer to
the lanes) run on M7 along the spine and on M6 across the spine channels to
the lane pins. M6 and M7 outside the reservations and the supply straps are
left to these buses and to the ports' wires over the lanes, which the top may
cross because it owns M6 and M7 over the partitions.

Routing
-------

The top's back end follows the partitions' stages: detailed route
(``5_3_route``), fill with plain fillers of every flavour (``6_1_fill``) and
the final database, DEF, netlist and SPEF (``6_final``), reported at SS and
FF with the SPEF read once for each corner. The router writes its marker
report after every iteration.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router markers, antenna violations, unrouted nets
     - 0, 0, 0
   * - detailed route
     - 7 iterations, 1 h 13 min on four threads, 10.9 GB
   * - setup at SS
     - -218.1 ps (TNS -16.3 ns), all from ``llr_ready``
   * - hold at SS, FF
     - +7.9 ps, -37.4 ps (west port registers)
   * - design area
     - 138,206 um2, 71% of the core

These are estimates from run ``pregel_demod_route_7``, on interim views of
both partitions. The router's first pass ends with about 15,700 markers, and
half of those left after the second pass lie in the west edge channel beside
the ``hest_`` and ``rx_`` pins, among the input registers and their hold
buffers. The partitions' pins and the H-tree's wires are not among them.

.. figure:: images/pregel_demod_routed.png

   The routed top on interim partition views: signal wires on M2 to M7 over
   the blocks' outlines, without the supply mesh (``make top-image``). M7
   (violet) carries the buses along the spine and M6 (orange) across it to
   the lanes.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails of the top's rows
     - 0.018
     - 0.54
   * - M5
     - straps over the top's rows and the SRAMs
     - 0.12
     - 5.4
   * - M6
     - mesh over the whole die, partitions included
     - 0.288
     - 5.4
   * - M7
     - mesh over the whole die
     - 0.544
     - 5.4

The partitions bring their supply up on M5 straps. The top's M6 straps cross
them and are joined by V5 arrays, and the SRAMs' M4 rails are joined to the
top's M5 straps above them. Each M1 rail is joined to the M2 rail above it by
one V1 cut every 1.08 um. The kit's default of a cut every 36 nm put 6.1
million cuts on the top's rails, and they held most of the detailed router's
memory (run record Top routing on interim partition views). The V6 arrays
between M6 and M7 are given a 78 nm cut pitch, because the default arrays
leave 34 nm between cuts where the rule asks for 45 nm.

IR share
~~~~~~~~

The limit of 2% per rail is divided into 1.2% (8.4 mV at 0.7 V) in the top and
0.8% in each partition. The top's analysis (``ir.tcl``) feeds the grid from
bumps on a 40 um pitch on the M7 straps and draws 2.4 mW for each buffer SRAM,
a planning figure of 40 mW for each lane and 25 mW for the QR engine, and the
top's own cells at the default activity. The solver puts a partition's whole
current on one node at its centre, so the partition figures are pessimistic.
The result is given in ``runs/pregel_demod_place.rst``.
