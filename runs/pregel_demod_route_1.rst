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
