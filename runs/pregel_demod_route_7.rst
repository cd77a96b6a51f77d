Top detailed route to the end
=============================

Run ``pregel_demod_route_7`` took the top from the floorplan to its final
database with the top's own scan chains (run record Top scan chains), on the
interim views of both partitions, through ``make top-detail-route`` and
``make top-final`` on four threads. It is the first run of the top whose
detailed route ended. Every figure rests on the interim views and on the
typical-only SRAM model, so every figure is an estimate.

Tree and global route
---------------------

The tree and the global route are the scripts of runs ``pregel_demod_cts_2``
and ``pregel_demod_groute_2``. With the scan chains the hold repair after
the tree again stopped at its cap of 10% of the instances (3,696 buffers), and
the repair on the global routes added 552 more. The global route has no
overflow (usage 9.4% on M2, 4.9% on M6, 2.1% on M7) and took 27 minutes, most
of it in hold repair::

  [INFO RSZ-0032] Inserted 552 hold buffers.
  Total         12438138        751280            6.04%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - placement, ideal clocks (``pregel_demod_place_scan``)
     - -16.5
     - -167.9
     - -7.0
   * - tree and repair (``pregel_demod_cts_4``)
     - -93.6
     - -9,036.9
     - -142.9
   * - global route and repair (``pregel_demod_groute_3``)
     - -227.6
     - -16,578.9
     - -98.8

The worst setup paths still run from ``llr_ready`` into the output stage, and
the worst hold paths end on the estimate and vector input registers at the
west die edge. Both come from the clock arrival at the port registers, read
in the timing section below.

Detailed route
--------------

The router met the same first pass as run ``pregel_demod_route_6`` and went
on to the end. Each iteration's count and time on four threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 15,700
     - 28 min 54 s
   * - 1
     - 2,186
     - 31 min 38 s
   * - 2
     - 811
     - 8 min 25 s
   * - 3
     - 10
     - 3 min 42 s
   * - 4 to 6
     - 1, 1, 0
     - 30 s

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 04:37:55, elapsed time = 01:13:13, memory = 9396.44 (MB), peak = 10899.96 (MB)

The first pass ends where it did before, so the earlier runs were stopped at
the normal starting point of the router and not at a fault. Its violations
are end-of-line keep-outs, shorts and re-checks on M2 to M4 and cut spacing
on V3::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    778      0    319      0     54      0    124      0
  Short                0   1552     67   1297     15    456     10     62     16    175     13    120
  eolKeepOut           0   2601      0    991      0   1732      0    213      0     40      0      3

The marker report of iteration 1 (``5_3_route_drc.rpt-1.rpt``) shows where
the harder ones lie. Of its 2,186 markers, 1,166 are in the 10 um channel
between the west die edge and the west lanes, between y = 170 and 250 um,
which is the span of the ``hest_`` and ``rx_`` pins. That channel holds the
260 input registers and the hold buffers in front of them (up to seven a bit,
since those registers are clocked late). The spine below the QR engine had
312, the channel between the symbol buffer and the QR engine 263 and the
spine channels 259. The partitions' pins and the H-tree's M6 and M7 wires
were not a cause: 89 markers lay on M6, V6 and M7 in iteration 1, and none
remained after iteration 3. The supply rails took part in 186.

So the route needed no new setting, only the time to finish. The fill stage
now places plain fillers only, because a decap cell's M1 breaks spacing to
the wires that the router has already drawn (as in the partitions' flow),
and the route stage writes its marker report after each iteration, so that
a long run can be read while it goes on.

Final database and timing
-------------------------

``make top-route`` then ran the partitions' route checks on the routed
database, and ``make top-final`` placed the fillers (plain ones, of all three
flavours), wrote ``6_final.odb``, DEF and netlist, extracted the wires and
reported SS and FF, each corner with its own read of the SPEF::

  PASS route: every net has wires
  PASS route: no antenna violation
  drc_markers 0

.. list-table::
   :header-rows: 1

   * - figure (extracted, 5% OCV)
     - SS
     - FF
   * - setup WNS, TNS (ps)
     - -218.1, -16,312.5
     - +175.4, 0
   * - hold WNS (ps)
     - +7.9
     - -37.4
   * - design area, utilization
     - 138,206 um2, 71%
     -

The flow's mode (``scan_en`` and ``test_mode`` free) and sign-off's functional
mode (both held at 0) give the same figures. The hand-off of the top's
timing is these three findings:

- Every failing setup path runs from ``llr_ready`` into the output stage. The
  worst, to ``u_llr_output.llr_data[39]``, carries 19 hold buffers (about 540
  ps) on the ``llr_ready`` stem, which the hold repair put there for the
  output stage's registers that are clocked late. Without them the path has
  about 320 ps to spare.
- Every failing hold path at FF ends on a west port register
  (``u_estimate.est_data``, ``u_buffer.rx_data_q``), and the hold repair left
  -98.8 ps there at global route.
- 76 clock pins break the 320 ps slew limit, the worst at 504 ps on
  ``u_estimate.est_data[31]``, all of them port and channel registers at the
  die edges and beside ``u_lane1``. Their leaf buffers stand in the spine:
  the one of ``u_buffer.rx_data_q[30]`` to ``[37]`` (x = 0.1 um, y = 221 to
  223 um) is at (146.3, 138.2), about 230 um of wire away, because the tree
  builder keeps its buffers off the lanes and clusters the edge registers
  with sinks in the spine channel. 85 ``SE`` pins break it
  too, because the top's placement builds the scan-enable tree without the
  fanout limit of the partitions' placement.

The tap report on the extracted wires (``make top-final-taps``, no derates)
shows where the tree stands:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
     - limit
   * - pin to tap
     - 147.8 to 177.7
     - 116.8 to 136.5
     - 100.8 to 113.4
     - 200
   * - tap spread
     - 29.9
     - 19.7
     - 12.6
     - 20
   * - top's sinks below the tap, mean
     - 393.9
     - 289.5
     - 232.0
     - target 300 at SS
   * - packet gate, inside / west edge / east edge, mean
     - 380.4 / 442.2 / 434.3
     - 278.3 / 336.2 / 333.4
     - 222.4 / 278.7 / 278.6
     -

The routed H-tree meets the pin-to-tap limit at every corner. The placed
estimate of the same H-tree read 205.5 ps at SS in this run's tree stage and
257.6 ps in run ``pregel_demod_cts_5`` (as in run ``pregel_demod_cts_1``),
with the H-tree's cells, places and rule unchanged. We have not found why the
estimate moves, so only the extracted figure is judged.
The QR engine's tap (156.8 ps) and the top's tap (147.8 ps) now come 21 and
30 ps before the lanes' at SS, so the centre branch must be lengthened or
slowed for the taps to meet 20 ps. The packet gate's sinks at the die edges
are 55 to 60 ps later than those inside. These are the late port registers
of the first two findings, so a branch of their own from the packet gate,
with its leaf buffers in the edge channels, would serve the timing and the
tree together. Repeaters on the tree's long wires now follow the tree builder
(run ``pregel_demod_cts_5``), which clears the clock-pin slew in the placed
estimate but has not been routed. None of this needs a change of the RTL. The
output stage takes ``llr_valid`` on ``clk`` and its data on the packet gate's
clock, so its registers sit in two subtrees, and one clock for the whole stage
would make the balance easier, though it is not needed.

Not run and not checked
-----------------------

- The partitions are interim views. The routed QR engine's views could not
  be used yet (run record Top clock tree on the QR engine's routed views).
- The GDS of the top cannot be merged with the partitions' layouts, so no
  DRC or LVS of the top has run.
- The ECO stage has not run.
- The static drop has not been run on the routed grid.
