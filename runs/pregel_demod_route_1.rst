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

The router's memory rose from 6.1 GB at 10% to 20.4 GB at 20% and 23.5 GB at
80%, on four threads, while other jobs shared the machine's 48 GB. A top of
this size (28,635 nets, 20,000 cells and about 210,000 fillers) should not
need that much, so the cause is not known yet.

We ran it once more with the fillers placed after the router, as the kit's
own flow does. The router took the same path (373 violations at 10%, 1,145 at
20%) and grew the same way, to 17.4 GB at 20%, so the fillers are not the
cause, and we stopped it there. A probe with the rule of double width and
spacing taken off all 18 nets that carried one (the H-tree's six and the tree
builder's roots) grew to 11.7 GB before 20% (367 violations at 10%), so the
rule is not the cause either, and we stopped the probe at that size. The
candidate left is the interim views' obstructions (every lane blocks M1 to M4
and the gaps between its M5 straps) and the tiles along the lanes' pin edges.
The next attempt should route with two threads, whose workers hold half the
memory, and look at the tiles that the first pass reaches between 10% and
20%.

Not run and not checked
-----------------------

- No detailed route, final database, extraction, GDS or ECO run exists yet,
  so ``make top-final``, ``top-final-taps``, ``top-gds`` and ``top-eco`` have
  not run on this design. The GDS script was run on a DEF of the global-routed
  database: it failed as meant without the partitions' GDS (``no GDS for the
  partitions: build/views/detector_lane/detector_lane.gds ...``) and wrote a
  top with their abstracts when asked to.
- The H-tree guide check was seen to fail on a doctored guide after this run
  (run record Top flow checks on doctored inputs).
- Tap figures after routing (double-width M6 and M7 and extracted parasitics)
  are not known. The figures of run ``pregel_demod_cts_1`` stand.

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
