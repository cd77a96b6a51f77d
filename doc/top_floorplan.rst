Top-level floorplan and clock distribution
==========================================

The top level is a rectangle of 562.14 x 426.06 um (ratio 1.32) with a
detector lane in each quadrant and a vertical spine between them. The spine
holds the symbol buffer in the north and the QR engine below it, and the
top's own logic (dispatcher, merger, APB block, reset pipeline and activity
controller) fills the spine around the engine and the channels beside it.
The placement comes from the scripts in ``flow/pregel_demod``. The top runs
on the final views of both partitions, the lane's after its ECO (run
``detector_lane_eco_6``) and the QR engine's (run ``qr_engine_final_2``), in
run ``pregel_demod_final_6``. Timing through the SRAMs rests on their
typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - object
     - size (um)
     - orientation
     - lower left (um)
   * - ``u_lane0`` (north-west)
     - 183.168 x 203.040
     - R0
     - 10.000, 218.736
   * - ``u_lane1`` (north-east)
     - 183.168 x 203.040
     - MY
     - 368.972, 218.736
   * - ``u_lane2`` (south-west)
     - 183.168 x 203.040
     - MX
     - 10.000, 4.344
   * - ``u_lane3`` (south-east)
     - 183.168 x 203.040
     - R180
     - 368.972, 4.344
   * - ``u_qr``
     - 114.048 x 116.640
     - R0
     - 224.064, 126.624
   * - six ``fakeram7_2048x39``
     - 20.33 x 166.6 each
     - MY (bank 0), R0 (bank 1)
     - row from 205.080, 255.168

The mirrored copies turn their pin edge and clock pin to the spine, so the
four lane clock pins lie symmetric about the die centre. Partitions and SRAMs
are placed with ``place_macro``, which puts their pins on the top's tracks,
and are then fixed.

Die and spine
-------------

The die is derived from the abstracts (``geometry.tcl``), so no size is typed
in. The spine is sized from its widest content, the symbol buffer: one row of
six macros in three facing pairs, each pair holding slice ``s`` of both banks
around a 10 um pin channel that takes the slice's write drivers and its read
register.

- spine = 6 x 20.33 + 3 x 10 = 151.98 um
- width = 2 x (10 edge + 183.168 lane + 11.9 spine channel) + 151.98 =
  562.12 um, rounded to 562.14 um on a two-site grid
- height = 2 x (4.32 edge + 203.04 lane) + 11.6 waist = 426.32 um, rounded
  down to 426.06 um on the row grid

The spine and waist channels are set 0.1 and 0.4 um under 12 um, so that they
stay under the limit after the grid snaps. The waist comes to 11.35 um.

The symbol buffer stands at the north edge, and the QR engine one 11.9 um
channel below the buffer, centred on the spine. The
engine is 37.9 um narrower than the spine, so 30.9 um remain on each side
between it and the lanes. Those two strips and the spine south of the engine
(151.98 x 122 um) are the top's logic region and hold no hard object.

Ratio
~~~~~

The specification asks for a die near 1.3:1 and for channels of at most 12
um. The lane's two rows of ``fakeram_256x128`` fix its height near 203 um,
and its placement sets its width at 183 um, so the die follows at 1.32 with
every channel at its planned width. The strips beside the QR engine are 30.9
um wide, over the 12 um rule, and the sign-off list holds them open (row
``floorplan_aspect_ratio``). They hold the top's own logic and lane clock
taps. A narrower spine would not help, because its width is set by the buffer
row.

Channels
--------

Channels are measured between the outlines of partitions, SRAMs and the die
edge in the floorplan run (run ``pregel_demod_real_place``). Each holds the
top's cells that belong beside it.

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
   * - waist, north to south lanes
     - 11.35
     - input registers and buses to the spine
   * - inside a buffer pair
     - 10.00
     - write drivers, read register
   * - symbol buffer to QR engine
     - 11.90
     - buffer read path to the spine registers
   * - north edge to lanes and buffer
     - 4.28
     - supply rails only
   * - south edge to the south lanes
     - 4.34
     - supply rails only
   * - lanes to the QR engine
     - 30.90
     - the top's logic region, lane clock taps

Buffer pairs stand back to back without a channel.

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
     - at the die's centre line, x = 281.04
   * - ``pclk``, ``presetn``, ``apb_*``
     - south
     - M5
     - centre + 4 to the spine's east edge - 2

The inputs enter at the waist. The estimates go to the QR engine, and the
vectors take the upper half because they go on to the symbol buffer. Neighbour
pins are six tracks apart. Every switching port meets one ``BUFx2`` at its pin
(308 inputs and 120 outputs), which sign-off asks for. Each ``hest_``, ``rx_``
and ``llr_`` register, with its port buffer and any gate between it and its
pin, is placed beside its pin and held there through global placement
(``place.tcl``). The rest of the ``llr_ready`` stage, the two-entry output
stage of 11 cells, is left to the placer, because a pin is held only with at
most four cells behind it. The gates that take ``llr_ready`` into
``llr_valid``, and the register that takes it through its first gate
(``llr_finished``), are held at the llr pins as well, because the placer had
put those gates by the merger, 200 um from the pin, and the path read
-30.3 ps at SS in sign-off (runs ``pregel_demod_final_5`` and
``pregel_demod_llr_place``).

``rx_ready`` is prepared in the spine for both outcomes of the beat in the
port register, and that beat selects between the two at the pin. Synthesis
keeps the two prepared nets (``u_buffer.ready_taken`` and
``u_buffer.ready_kept``), so that the select stays a cone of four gates, and
placement holds that cone beside the ``rx_ready`` register. Without both, the
path ran from the pin to the spine and back (-50.5 ps placed, +112.2 ps with
both, run ``pregel_demod_close_place``).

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
in both modes, the other test pins against ``clk``, and in ``shift``
``scan_en`` and ``test_mode`` against ``pclk`` as well. The four chains shift on
the placed netlist (run ``pregel_demod_scan_1``).

Clock distribution and track plan
---------------------------------

``clk`` enters on M7 at the die's centre line on the south edge. The die
centre lies over the QR engine, so the H-tree's three centre buffers stand in
the first free rows below the engine's clock pin. From there one wire runs up the
trunk's corridor over the engine on M7 to the cross bar, across on M6 to the
two lane tap columns in the spine channels, and up and down on M7 to the four
lane gates, each level with its lane's clock pin. A middle branch goes down
its own column to a buffer near the south edge and back up to the QR
engine's gate and the top's tap beside the centre buffers, which gives it
about the lanes' length of wire.

.. list-table::
   :header-rows: 1

   * - segment
     - layer
     - from (um)
     - to (um)
   * - trunk
     - M7
     - 281.07, 0
     - 281.07, 213.03
   * - cross bar
     - M6
     - 199.00, 213.03
     - 363.14, 213.03
   * - west riser
     - M7
     - 199.00, 98.64
     - 199.00, 327.48
   * - east riser
     - M7
     - 363.14, 98.64
     - 363.14, 327.48
   * - middle branch
     - M7
     - 289.07, 12.65
     - 289.07, 126.74

Each segment is reserved by a routing blockage 1.28 um wide (20 M7 tracks) in
the floorplan, ahead of any signal, so the placer's routing estimate keeps the
buses off these tracks. The power grid is cut around the reservations. The
H-tree script (``htree.tcl``, run in the clock tree stage) opens them again,
and the global router takes the H-tree nets first, on M6 and M7 only, because
it routes clock nets without register sinks ahead of the rest. The H-tree nets
carry a rule of double spacing on M6 and M7 and double width on M7, and they
and their cells are kept from the repairs that follow. M6 keeps its default
width, because the kit's rule M6.W.3 bars an M6 width that is an even
multiple of 32 nm, and the doubled width broke it on short M6 pieces where the
tree drops from M7 to M5 (runs ``pregel_demod_final_3`` and ``pregel_demod_final_4``).

The script finds its objects by query: the lanes and the QR engine by their
masters, the gate in front of each from the net on its ``clk`` pin, the top's
tap as ``u_tap_top.u_buf``, the centre from the die box, and the cross bar and
riser columns from the floorplan's corridors.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - place (um)
     - load
   * - root
     - ``htree_root`` (BUFx16f, SLVT)
     - 280.48, 0.27
     - trunk to the centre buffers
   * - centre
     - ``htree_centre``, ``htree_centre_east`` (BUFx16f, SLVT),
       ``htree_centre_middle`` (BUFx16f, LVT)
     - 280.48, 125.55 to 124.74, every second row
     - one branch each
   * - lane branches
     - ``htree_west``, ``htree_east`` (BUFx12f, SLVT)
     - 198.50 and 362.66, 212.76
     - two lane gates on arms of 114 um
   * - middle branch
     - ``htree_middle`` (BUFx4, LVT)
     - 288.90, 13.77
     - QR engine's gate and the top's tap, 111 um up
   * - taps
     - ICGx4 (SLVT) in place of each ``clock_gate``'s ICGx2, BUFx6f (SLVT) in
       place of the wrapper's BUFx4 for the top
     - on the risers at y = 326.70 and 99.09, beside the centre buffers
     - the partition's clock pin, the top's four subtree roots

The west and east branches are mirror images of each other, so the four lane
taps need no matching. The middle branch has 50 um less wire and drives two
small pins, where a lane branch drives two lane clock pins of 13.6 fF each in
the lane's final view. Its two cells are LVT, and that holds the QR engine
and the top to the lanes' arrival. The top's tap drives four subtree roots
where the QR engine's gate drives one pin, so the tap buffer is one size up
from the wrapper's.

The path from the pin to a lane tap is 408 um long, its Manhattan distance.
On the routed top of run ``pregel_demod_final_2`` in RVT, 168 of its 236 ps
at SS were in the four cells, each slowed by 70 to 80 ps of slew off its
long wire, so the path and the five tap gates are SLVT (eleven cells).
Larger cells only load the wire ahead of them more.

.. list-table::
   :header-rows: 1

   * - figure (ps, no derates)
     - SS
     - TT
     - FF
     - limit
   * - tap arrival spread
     - 12.6
     - 15.2
     - 18.4
     - 20
   * - pin to tap
     - 162.3 to 174.9
     -
     -
     - 200
   * - top's sinks below the tap, mean
     - 298.3
     -
     -
     - target 300 at SS
   * - top's sinks below the tap, range
     - 264.7 to 335.5
     -
     -
     - target +- 25
   * - top's sinks outside 300 +- 25 at SS
     - 236 of 4,337
     -
     -
     - none

These are extracted on the routed top of run ``pregel_demod_final_6``
(``make top-final-taps``). Pin to tap and the tap spread meet their limits.
The top's sinks that lie outside the window (55 in run
``pregel_demod_final_5``) are held open on the sign-off list (row
``pregel_demod_clock_insertion``). The tree stage and the tap report estimate
clock wires with M6's resistance and the 0.132 fF/um that extraction gave on
the top's upper clock nets (run ``pregel_demod_clock_3``).

Top's own tree
~~~~~~~~~~~~~~

The top's tap drives two group gates (``u_gate_packet``, ``u_gate_factor``,
ICGx4 in LVT) and two BUFx4 roots, one for the registers and one for the
symbol buffer's SRAMs, whose clock pins lie at the buffer's north end. Each of
these four roots drives one split buffer for each region that holds some of
its sinks. The regions follow the macros:

- west and east, the outer half of each lane's width (the die edge and the
  far end of each waist channel)
- north, south, west and east of the QR engine, for the rest

Each split net gets a tree of its own (``clock_tree_synthesis``, LVT buffers,
one every 50 um). The builder roots a tree at the middle of its sinks, so a
single tree over the spine put its root over the QR engine's north edge, and
the registers east of the engine and in the west waist channel were reached
over 330 um of tree, up to 96 ps after the bulk (run ``pregel_demod_final_2``).
Repeaters then go on long wires, and heavy nets are cut into parts. A builder's
leaf that is cut is replaced by copies of its buffer, one at each part's
centre and fed from the leaf's input, so that its sinks keep the leaves'
depth. A register alone on a net far from its driver gets a buffer beside it. LVT BUFx4 pads are
added at each tree's root while they stay below the common target, or the
slowest tree's mean where that is higher, and the split buffer's size (BUFx16f
down to BUFx5) trims the rest. Each root is trimmed once more after all
pads are in, because a weaker split buffer lightens its gate's load and moves
its siblings. The tree stage of run ``pregel_demod_clock_3`` gave these
figures on the placement estimate:

.. list-table::
   :header-rows: 1

   * - tree at SS
     - sinks
     - before pads (ps)
     - after pads and trim (ps)
   * - packet gate, east of the engine
     - 1,620
     - 205.7
     - 287.8
   * - packet gate, north
     - 1,406
     - 230.8
     - 298.3
   * - packet gate, west and east sides
     - 311 and 65
     - 251.1 and 217.0
     - 297.9 and 295.5
   * - packet gate, west of the engine
     - 105
     - 184.3
     - 287.9
   * - registers, north
     - 537
     - 230.2
     - 298.4
   * - registers, east and west of the engine
     - 71 and 71
     - 162.5 and 177.3
     - 285.1 and 283.0
   * - registers, west and east sides
     - 4 and 1
     - 223.1 and 189.0
     - 297.9 and 294.4
   * - SRAMs
     - 6
     - 192.7
     - 297.9
   * - factor gate
     - 140
     - 137.2
     - 300.1

Every tree now lies below the target before pads. The latest sinks (324.7 ps)
sit in the north tree, on leaves that the builder spread across the symbol
buffer's macro gaps. The two register trees beside the engine and the packet
gate's trees beside it end 12 to 17 ps below the target, because their split
buffers reached the weakest trim cell while their siblings' trims lightened
the shared root.

The factor bus (QR engine to the lanes) and the vector bus (symbol buffer to
the lanes) run on M7 along the spine and on M6 across the spine channels to
the lane pins. M6 and M7 outside the reservations and the supply straps are
left to these buses and to the ports' wires over the lanes, which the top may
cross because it owns M6 and M7 over the partitions.

Routing
-------

The top's back end follows the partitions' stages: detailed route
(``5_3_route``), fill with plain fillers of every flavour (``6_1_fill``), the
ECO stage (``6_2_eco``) and the final database, DEF, netlist and SPEF
(``6_final``), reported at SS and FF with the SPEF read once for each corner.
The ECO repairs setup at SS and hold at SS and FF on the extracted filled
database, in the functional mode of sign-off, locks every cell that kept its
master, and routes again. Its first run stopped in the detailed route with
DRT-1231 on an untouched pin (run ``pregel_demod_eco_1``), so every signal net
now loses its wires before that route, as in the full route. Setup is
repaired with a 15 ps margin, because that route changes every net: in run
``pregel_demod_final_9`` a 5 ps margin reached +5.4 ps on the filled
database's parasitics, and sign-off read +1.0 ps on the new routes.

Placement puts a repeater at the channel corner of each two-pin hop over
150 um whose straight route would cross a partition. ``repair_design``
places its repeaters on the straight route, inside the partition, and
legalization takes them back to an end. In run ``pregel_demod_final_7`` that
left hops of 170 to 190 um from the west waist to the spine's west edge, and
two of their BUFx16f broke the 320 ps slew limit. The 41 corner repeaters
stand at the waist's east mouth (run ``pregel_demod_final_8``).

The figures below are from run ``pregel_demod_final_9``, placed and timed on
the lane's final views (run ``detector_lane_eco_10``) and the QR engine's
(run ``qr_engine_final_3``), with the SPEF of the routed top. Its full
sign-off run passes every check but IR (see Power grid) and, at first, the
record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0
   * - router markers after the detailed route and the ECO
     - 0, 0
   * - detailed route, ECO
     - 2,283 s, 2,018 s on 8 threads
   * - ECO
     - 36 cells resized, 60 added, 292 nets routed again
   * - setup at SS, sign-off
     - +1.0 ps, the merger's lane-2 FIFO select to ``llr_data[19]``
   * - hold at SS, FF, sign-off
     - +38.7 ps, +5.5 ps
   * - data pins over 320 ps of slew
     - 0, at most 268.3 ps at SS
   * - DRC (258 rules), LVS
     - 0 markers, clean

The top's GDS streams every SRAM as an empty cell, as the platform does, and
DRC and LVS run on that GDS. The top taps its rows with the partitions'
``TAPCELL_ASAP7_75t_L``, because with another tap cell the LVS check did not
see the partitions' own taps and found 1,624 n-well rows with no tap (run
``pregel_demod_lvs_1``).

.. figure:: images/pregel_demod_routed.png

   The routed top with the partitions drawn as their abstracts: signal wires
   on M2 to M7 over the blocks' outlines, without the supply mesh
   (``make top-image``). M7 (violet) carries the buses along the spine and M6
   (orange) across it to the lanes.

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
     - 2.7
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
memory (run ``pregel_demod_route_1``). The V6 arrays between M6 and M7 are
given a 78 nm cut pitch, because the default arrays leave 34 nm between cuts
where the rule asks for 45 nm.

The M5 straps stand 2.7 um apart, twice as dense as the M6 and M7 mesh. The
rows in the symbol buffer's pin channels and beside its SRAMs are short, and
the tree builder puts many of its BUFx16f leaf buffers there among the
channel registers, so their rails reach few straps. At 5.4 um the tree stage's
estimate dropped 15.7 mV on VSS at the west SRAM's edge and 9.5 mV at the
channel buffer where the sign-off run of ``pregel_demod_final_4`` found its
worst drop, and at 2.7 um 5.2 and 3.5 mV (run ``pregel_demod_ir_straps``).
The straps take about 5% more of M5, where the global route used 6.7%.

IR share
~~~~~~~~

The levels' shares of the IR limit are derived in the Specification chapter,
section IR drop. The chip's contact points are 43.2 um apart on every M7
strap, as derived there, and the sign-off configuration and the own IR script
(``make own-ir``) feed the top's grid at those points. The placement-stage
analysis (``ir.tcl``, run ``pregel_demod_place``) draws 2.4 mW for each buffer
SRAM, planning figures of 40 mW for each lane and 25 mW for the QR engine,
and the top's own cells at the default activity. Its solver puts a
partition's whole current on one node at its centre, so the partition figures
are pessimistic.

The sign-off run of ``pregel_demod_final_6`` came before the contact points
and held every M7 strap ideal. It drew each partition's power from that
partition's own sign-off run in the same build folder and read 2.28% on VDD
and 2.40% on VSS, the worst inside ``u_lane3``, where the lane's current
enters the top's grid through its M5 pins. The sign-off list holds it open
(row ``pregel_demod:ir``). The 0.54% of run ``pregel_demod_final_5`` had no
partition run of its GDS beside it. The own IR script, with the contact
points and the partitions' current drawn along their straps, reads 0.71% on
both nets (run ``pregel_demod_ir_contacts_1``).
