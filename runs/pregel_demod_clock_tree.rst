Top clock network at the tree stage
===================================

We rebuilt the top's tree stage (``make top-cts top-taps``) on the placement of
run ``pregel_demod_close_place`` with the lane's placement views and the QR
engine's final views. Every figure below comes from placement parasitics and
the typical-only SRAM model, so every figure is an estimate. Nothing here was
routed or extracted. Run ``pregel_demod_clock_base`` is the tree of run
``pregel_demod_close_cts`` built again with its own scripts, and it gave the
same figures.

Weak stage in the packet gate's tree
------------------------------------

The builder placed a buffer only on levels 0, 3 and 8 of the packet gate's
inside tree (3,139 sinks), because its segments below level 3 are shorter than
the 100 um buffer distance. One BUFx16f on level 3 therefore drove the wire of
five levels and 32 BUFx16f leaf buffers (about 70 fF of pins). On the tree of
the base run at SS::

  clkbuf_3_7_0_clk_split_5  bufs 32  hpwl  52.9 um  out 274.3  load slew 124.0  loads 282.6..292.6
  clkbuf_3_5_0_clk_split_5  bufs 32  hpwl 126.0 um  out 249.6  load slew 360.3  loads 268.7..361.2
    clkbuf_8_191__f_clk_split_5  sinks 14                   out 448.3

That stage took 110 ps on a compact quadrant and up to 200 ps where the
quadrant lay across the QR engine and the symbol buffer, whose leaves then
switched near 445 ps. The same pattern set the other slow nets:

- Each SRAM leaf drove three ``clk`` pins of 25 fF over 54 um (280 ps of slew,
  291.2 to 355.7 ps below the tap).
- The west-edge packet tree's root drove 32 leaf buffers (70 ps).
- Some leaf buffers stood 60 to 110 um from their sinks, because the builder's
  topology ignores the macros and the legalizer moved its buffers off them.

Fix
---

- The builder now places a buffer every 50 um. This is the figure of run
  ``pregel_demod_close_tree_try_4``, passed after the settings' own
  arguments, because the settings are a floorplan input.
- After the repeaters on long wires, every net below a subtree root is cut at
  the median of its longer side until each part holds at most 30 fF of pins,
  and a leaf net also until each part spans at most 60 um. Each part gets a
  BUFx16f at its centre, except a buffer alone in its part.
- A leaf buffer moves to the centre of its sinks before its net is cut, so
  that the long wire carries one buffer input instead of the sinks.
- The pads stand beside the tree's first buffer when the root drives only
  that buffer. The strong split buffer keeps the long wire, and each BUFx4 pad
  adds about 33 ps instead of the 67 ps of a pad that drives the wire.

Tree-only tries on the same placement, judged at SS before the pads:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - packet inside (ps)
     - SRAM (ps)
     - west edge (ps)
     - verdict
   * - base
     - none
     - 362.6
     - 331.9
     - 336.8
     -
   * - ``pregel_demod_clock_try_1``
     - ``-sink_clustering_buffer BUFx8``
     - 362.6
     - 331.9
     - 336.8
     - no effect, leaves stayed BUFx16f
   * - ``pregel_demod_clock_try_2``
     - buffer every 50 um
     - 337.2
     - 331.9
     - 336.8
     - kept
   * - ``pregel_demod_clock_try_3``
     - sink clustering, 30 sinks in 60 um
     - 403.9
     - 331.9
     - 316.2
     - rejected
   * - ``pregel_demod_clock_try_4``
     - parts of 20 fF and 40 um on every net, 100 um buffer distance
     - 355.2
     - 290.7
     - 322.3
     - rejected, 136 parts, each cut of an upper net added a stage
   * - ``pregel_demod_clock_try_5``
     - 50 um, parts of 20 fF, leaf parts of 60 um
     - 353.3
     - 290.7
     - 322.3
     - rejected, 20 fF cut the level-3 nets of eight leaf buffers
   * - ``pregel_demod_clock_try_6``
     - 50 um, parts of 30 fF, leaf parts of 60 um
     - 337.2
     - 290.7
     - 322.2
     - worst register clock slew 205.1 ps at SS
   * - ``pregel_demod_clock_try_7``
     - try 6 with leaf buffers moved to their sinks
     - 337.0
     - 289.4
     - 322.3
     - kept (run ``pregel_demod_clock_1``), 136.7 ps
   * - ``pregel_demod_clock_try_8``
     - try 7 with every tree buffer moved to the centre of its loads, leaves first
     - 357.6
     - 289.4
     - 322.1
     - rejected, the upper wires grew longer than the leaf wires shrank

H-tree
------

On the H-tree of the base run at SS, the lane path was::

  htree_root      33 ps   trunk wire 18 ps
  htree_centre    57 ps   drives both arms and the middle branch
  cross bar arm   48 ps   165 ps of slew at htree_west/A
  htree_west      73 ps   BUFx12f
  riser 18 ps, lane gate 41 ps        lane clk pin at 292.5 ps

Each branch now has its own BUFx16f at the centre, on every second row below
the QR engine's clock pin, all three fed by the trunk. The arms reach the branch
buffers at 100 ps of slew. H-tree-only tries at SS:

.. list-table::
   :header-rows: 1

   * - try
     - centre buffers
     - lanes (ps)
     - QR engine (ps)
     - top (ps)
     - spread (ps)
   * - base
     - one
     - 291.6 to 292.5
     - 288.6
     - 293.4
     - 4.8
   * - ``pregel_demod_clock_htree_try_1``
     - one for the arms, one BUFx16f for the middle
     - 282.9 to 283.8
     - 266.1
     - 270.9
     - 17.7
   * - ``pregel_demod_clock_htree_try_2``
     - the same with BUFx8 for the middle
     - 280.4 to 281.3
     - 280.0
     - 284.8
     - 4.9
   * - ``pregel_demod_clock_htree_try_3``
     - one for each branch (kept)
     - 264.2 to 265.6
     - 271.3
     - 276.1
     - 11.9
   * - ``pregel_demod_clock_htree_try_4``
     - one for each branch, BUFx5 middle buffer
     - 264.2 to 265.6
     - 256.9
     - 260.9
     - 8.7

The BUFx5 middle buffer spread the taps by 11.6 ps at TT and 12.3 ps at FF and
would need a change of the settings' H-tree cells, so it was not taken.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (placement estimate, no derates)
     - ``pregel_demod_clock_base``
     - ``pregel_demod_clock_1``
     - ``pregel_demod_clock_2``
   * - pin to tap at SS (ps)
     - 288.6 to 293.4
     - 288.6 to 293.4
     - 264.3 to 275.8
   * - tap spread SS, TT, FF (ps)
     - 4.8, 14.0, 18.5
     - 4.8, 14.0, 18.5
     - 11.4, 3.7, 6.4
   * - top sinks below the tap at SS, mean (ps)
     - 360.6
     - 337.8
     - 337.8
   * - top sinks below the tap at SS, range (ps)
     - 291.2 to 451.6
     - 310.7 to 449.9
     - 310.7 to 449.9
   * - top sinks within 25 ps of their mean at SS
     - 2,431 of 4,337
     - 3,642
     - 3,642
   * - register clock-pin slew at TT, worst (ps)
     - 266.4
     - 134.4
     - 134.4
   * - register clock pins over 60 ps at TT
     - 477
     - 5
     - 5
   * - worst clock input slew at SS (ps)
     - 360.3 (leaf buffer)
     - 165.1 (``htree_west/A``)
     - 136.7 (register)
   * - channel registers below the tap at SS (ps)
     - 311.7 to 450.3
     - not measured
     - 311.8 to 384.0
   * - flow WNS, TNS after repair (ps)
     - -25.1, -105.8
     - -1.8, -2.7
     - -11.4, -21.0
   * - hold at FF, hold buffers
     - -27.5, count not kept
     - +10.0, 2,295
     - +10.0, 2,477

The base run's figures come from its tree before the repair (``4_1_tree``),
since the rebuilt databases replaced its final one. The worst setup path of run
``pregel_demod_clock_2`` is ``test_mode`` into the lane tap gates' clock
gating check (-11.4 ps), which exists only in the flow. Its worst functional
path is ``llr_ready`` into ``u_llr_output.llr_valid`` (-1.7 ps).
``u_channel_lane2.return_data[32]`` went from 446.6 to 380.8 ps below the tap,
43 ps above the mean of the top's sinks instead of 86 ps.

Global route of the new H-tree
------------------------------

The H-tree of run ``pregel_demod_clock_2`` puts two wires instead of one in
the trunk's corridor above the centre buffers. A global route of that tree
(``make top-groute``, run ``pregel_demod_clock_groute``) ended without
overflow, and the guide check found every H-tree net on M6 and M7::

  clk_htree_centre       guides (dbu) M1 1140 ... M5 1140 M6 84930 M7 87780
  clk_htree_centre_east  guides (dbu) M1 1140 ... M5 1140 M6 83220 M7 88350
  clk_htree_centre_middle guides (dbu) M1 1140 ... M5 1140 M6 9120 M7 111150
  Total         13236810        872058            6.59%             0 /  0 /  0

Its four worst setup paths (-74.6 to -16.1 ps) run from ``test_mode`` into the
tap gates' clock gating checks, which exist only in the flow. The repair added
one hold buffer, and hold at FF read +7.3 ps. The detailed route was not run.

Open
----

- The top's sinks are still 37.8 ps above the common 300 ps target. The packet
  gate's inside tree, the slowest subtree, has its bulk near 320 ps. Its tail
  is in the quadrants around the QR engine and the symbol buffer (345 to
  384 ps), where the builder's topology points lie on the macros. The other
  subtrees are padded to its mean in steps of about 33 ps, so their means
  lie 15 ps either side of it.
- Sinks of leaf nets spread over 60 to 115 um remain up to 112 ps above the
  mean, and 5 register clock pins stay above 60 ps at TT.
- Pin to tap is 64 to 76 ps above the 200 ps limit in this estimate. The
  routed top of run ``pregel_demod_close_route`` read 50 to 60 ps below the
  placed estimate. If that holds, the routed figure would lie near 205 to
  226 ps. The route was not run here.
- The port skew check of sign-off was not run on this tree.
