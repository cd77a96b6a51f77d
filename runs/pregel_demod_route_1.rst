Top routing on interim partition views
======================================

These runs took ``pregel_demod`` from the clock tree of run
``pregel_demod_cts_1`` through ``make top-groute``, ``top-route`` and
``top-final`` on the interim partition views. They were made to find the
flow's problems before the partitions are routed, so every figure is an
estimate.

Global route
------------

The signals route on M2 to M7 with a 25% capacity reduction, and clock nets
without register sinks on M6 and M7 only. The router's first pass left
overflow, and its extra iterations removed it (3 min 18 s)::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_pclk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_factor
  Total         12454024        704681            5.66%             0 /  0 /  0

Usage is low on every layer (M2 10.7%, M6 4.7%, M7 1.5%), so the overflow of
the first pass is local. The router dropped the tree builder's root rule on
two of the top's root nets, not on the H-tree's. The stage checks that every
H-tree net is guided on M6 and M7 with only pin stacks below (guide lengths
in database units)::

  clk_htree_centre     guides (dbu) M1 2280 M2 2280 M3 2280 M4 2280 M5 2280 M6 169290 M7 68970
  clk_htree_west       guides (dbu) M1 570 M2 1710 M3 1710 M4 1710 M5 1710 M6 1710 M7 70680

The first form of that check compared the lengths below M6 with those above
and failed on the stacks of the short riser nets (10.2% of their length), so
it now fails on any guide below M6 longer than two gcells.

Repair on the global routes brought the design from the tree's -134 ps to
-4.9 ps (TNS -9.0 ps) and hold to +10.0 ps with 123 more hold buffers.

Detailed route
--------------

The route stage failed twice before the router started::

  [ERROR DPL-0050] No fillers found for SLVTN.
  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Repair uses SLVT cells, whose implant needs SLVT fillers, so the stage now
places the fillers of all three flavours (209,786 instances), and the router
takes its layers from ``set_routing_layers``.

The third attempt reached 80% of the router's first pass in 24 minutes with
3,480 violations and was then killed by the machine's out-of-memory handler::

    Completing 80% with 3480 violations.
    elapsed time = 00:24:04, memory = 23485.31 (MB).
  Out of memory: Killed process 27324 (openroad.bin) total-vm:24696368kB, anon-rss:24277284kB

Neither the fillers (placed after the router, 17.4 GB at 20%) nor the rule of
double width and spacing (taken off all 18 nets, 11.7 GB before 20%) changed
the growth.

Router memory
-------------

Pin access was not the problem. The router found 7,414 access points for the
partitions' and SRAMs' pins, every pin had one, and pin access peaked at 731
MB. The region query held 6.1 million V1 shapes, against 0.6 million on M1
and 0.4 million on V6::

  [INFO DRT-0033] M1 shape region query size = 595123.
  [INFO DRT-0033] V1 shape region query size = 6138787.
  [INFO DRT-0033] V6 shape region query size = 374920.

They are the grid's M1 to M2 connection. The grid follows the kit's own
strategy, which stitches each M1 rail to the M2 rail above it with a cut every
36 nm, so one rail across the die carries an array of 12,939 cuts
(``via1_2_465804_18_1_12939_36_36``). The top's rows run 218,044 um, most of
it in channels and in the spine below the QR engine, where few cells stand.
Stack samples of the router (gdb) showed the workers in
``initMazeCost_fixedObj`` and the DRC engine's
``initNet_pins_polygonCorners_helper``, which load every fixed shape of a
worker's region. The router keeps each worker's results until its whole batch
ends, so a batch of workers over rows holds millions of these shapes at once.

Two probes of the first pass on two threads, from the same global route,
confirmed this. The second took the V1 arrays out of the database in the
session, which no layout can keep:

.. list-table::
   :header-rows: 1

   * - run
     - V1 shapes
     - at 10% of pass 1
     - later
   * - ``pregel_demod_route_3``, grid as built
     - 6,138,787
     - 4.7 GB (3 min 12 s)
     - 14.4 GB at 7 min 30 s, before 20%, stopped
   * - ``pregel_demod_route_4``, rail V1 arrays removed
     - 48,430
     - 3.0 GB (3 min 8 s)
     - 6.6 GB at 20% (7 min 47 s), stopped

The violations were the same (373 and 377 at 10%), so the V1 arrays cost
memory and no routing. The grid script now gives the M1 to M2 connection a cut
pitch of 1.08 um (``-cut_pitch`` of ``add_pdn_connect``), which leaves 204,000
cuts. Each rail still meets the M2 rail at least every 1.08 um, and the M2
rails reach the M5 straps through the same stacks as before. The static drop
has not been run again on the thinned grid.

Fillers
~~~~~~~

The next run (``pregel_demod_route_5``) rebuilt the top from the grid on, on
the netlist that main now synthesizes (16,964 cells), and placed the fillers
ahead of the router as before. The fillers tripled the M1 shapes (1.68
million against 0.53 million). At 15% of its first pass it held 10.0 GB on
four threads and rising, so we stopped it. Its 4,887 violations at 10% were
not the fillers' doing, because the next run met 4,881 without them. The route stage now places the fillers
after the router, as the kit's own flow does.

Route on the thinned grid
-------------------------

Run ``pregel_demod_route_6`` routed the same global route with the fillers
after the router, with ``DROUTE_END_ITER=1`` on four threads. Pin
access took 1 min 12 s, and the region query held 0.25 million V1 shapes::

  [INFO DRT-0033] M1 shape region query size = 529060.
  [INFO DRT-0033] V1 shape region query size = 247064.
      Completing 20% with 5894 violations.
      elapsed time = 00:04:53, memory = 6923.96 (MB).
      Completing 90% with 12981 violations.
      elapsed time = 00:22:58, memory = 9081.87 (MB).

The memory stayed under 9.5 GB through the band between 10% and 20% where
the earlier runs grew past 14 GB. The violations are about three times those
of run ``pregel_demod_route_1`` at the same point (12,644 against 3,480 at
80%). That run had an older netlist and 3,330 hold buffers, this one has
5,159, and where the violations lie was not read before the time ran out.
The first pass ended with 15,473 violations, most of them end-of-line
keep-outs on M2 and M4, shorts on M2 and M3 and cut spacing on V3, at a peak
of 9.7 GB::

  [INFO DRT-0199]   Number of violations = 15473.
  [INFO DRT-0267] cpu time = 01:36:49, elapsed time = 00:24:45, memory = 8750.81 (MB), peak = 9723.71 (MB)

A cap of 1 runs the router's iterations 0 and 1, not one pass. We stopped the
run in its second pass for lack of time, so no routed database, final
database, extraction, abstract GDS or tap report after routing exists.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - peak memory
     - violations
   * - ``pregel_demod_route_1``
     - pass 1, 80%, fillers first
     - 23.5 GB, killed
     - 3,480 at 80%
   * - ``pregel_demod_route_6``
     - pass 1 complete, fillers after, thinned V1
     - 9.7 GB
     - 15,473

The tree and its repair
-----------------------

The rebuilt top does not reach the timing of runs ``pregel_demod_cts_1`` and
``pregel_demod_groute_1``, which were made on an older netlist of 21,340
cells. The top's four subtrees came out at 311.0, 421.5, 454.6 and 307.3 ps
below the tap before the pads (registers, SRAMs, packet gate, factor gate),
so every subtree was padded to the packet gate's 454.6 ps. Hold repair after
the tree stopped at the cap of 10% of the instances::

  [INFO RSZ-0032] Inserted 3616 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  hold repair stopped: RSZ-0060

Repair on the global routes then added 1,543 hold buffers and left setup at
-189.8 ps. The worst paths run from ``llr_ready`` into the output stage
(``u_llr_output.llr_data[41]``), at the east die edge.

H-tree cells
------------

The pin-to-tap delay was studied on the placed database with the H-tree alone
(estimated parasitics, clock wires at the M6 values, SS, no derates). As
built, the lane tap's 257.6 ps are made of:

.. list-table::
   :header-rows: 1

   * - segment
     - ps
   * - clock port to ``htree_root``
     - 4.8
   * - ``htree_root`` (BUFx16f)
     - 32.5
   * - first half of the trunk
     - 12.5
   * - ``htree_trunk`` (BUFx16f)
     - 42.2
   * - second half of the trunk
     - 12.5
   * - ``htree_centre`` (BUFx16f)
     - 52.5
   * - cross bar
     - 15.1
   * - ``htree_west`` (BUFx12f)
     - 46.5
   * - arm, tap gate (ICGx2) and wire to the lane's clock pin
     - 39.0

Four buffers and the gate take about 215 ps by themselves. We tried other
cells in the same places:

.. list-table::
   :header-rows: 1

   * - root and trunk, centre, branch
     - lane tap (ps)
     - QR engine tap (ps)
   * - BUFx16f, BUFx16f, BUFx12f (as built)
     - 257.6
     - 260.0
   * - CKINVDCx20, CKINVDCx20, CKINVDCx16 (four inversions)
     - 250.4
     - 250.0
   * - INVx13, CKINVDCx20, CKINVDCx12
     - 241.9
     - 241.9
   * - BUFx24 with no trunk repeater, BUFx16f, BUFx12f
     - 254.2
     - 256.6
   * - BUFx24 with no trunk repeater, BUFx24, BUFx16f
     - 260.0
     - 262.1

The inverters lose most of their smaller delay to slower edges (84 to 110 ps
at the centre and branch inputs), because their inputs load the trunk with 7
to 11 fF. Without the trunk repeater the 200 um trunk alone takes 38 ps and
reaches the centre buffer with a 126 ps edge. None of these reaches 200 ps in
the estimate, so the H-tree was left as built. The estimate takes every clock
wire at the single-width M6 values (11.9 ohm/um), while the H-tree is routed
at double width, so the figure after extraction below is the one that counts.

Not run and not checked
-----------------------

- Every figure rests on the interim partition views and is an estimate.
- Run ``pregel_demod_route_6`` was made outside make and stopped in the
  router's second pass. No routed or final database, extraction, abstract GDS
  (``make top-gds-abstract``), DRC count of a GDS or tap report after routing
  exists, so the tap figures of the placed tree stand (estimates).
- The location of the first pass's 15,473 violations was not read.
- The static drop was not run again on the thinned rail vias.
- The ECO stage has not run.
- The H-tree guide check was seen to fail on a doctored guide (run record Top
  flow checks on doctored inputs).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - clock tree and repair
     - -133.7
     - -7,369.9
     - +8.1
     -
   * - global route and repair
     - -4.9
     - -9.0
     - +10.0
     - 0
   * - detailed route
     - killed, out of memory
     -
     -
     -
