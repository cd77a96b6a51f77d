Top clock tree split at the subtree roots
========================================

Run ``pregel_demod_real_cts_2`` left the top's own sinks 430.5 ps below its
tap at SS against the common 300 ps, so every lane and QR engine output
reached a top register about 130 ps late. After the tree the top read -123.3
ps of setup and -101.0 ps of hold, and the hold repair stopped at its cap. The
H-tree's taps spread by 30.0 ps against 20. Every figure here comes from
placement parasitics on the lane's placement views and the typical-only SRAM
model, so every figure is an estimate.

Cause
-----

A clock path from the top's tap to a west port register, on the tree of the
first placement of this series (run ``pregel_demod_close_cts_1``)::

  u_gate_packet.u_icg/CLK        ICGx2     287.8 124.7   284.6
  clkbuf_0_clk_packet/A          BUFx16f   280.0 244.1   403.3
  clkbuf_1_0_0_clk_packet/A      BUFx16f   193.9 256.0   497.7
  clkbuf_3_0_0_clk_packet/A      BUFx16f   193.9 236.8   553.5
  clkbuf_5_3_0_clk_packet/A      BUFx16f   193.9 137.4   613.3
  load_slew3150/A                BUFx16f   194.6 137.7   659.2
  clkbuf_8_25__f_clk_packet/A    BUFx16f   195.9 159.0   694.3
  wire3165/A                     BUFx16f    93.6 208.2   763.9
  u_buffer.rx_data_q[5]/CLK      SDFHx1      0.1 217.3   825.0

Two things set the depth of every subtree:

- The tree builder balances a net over the bounding box of its sinks. The
  packet gate's 3,507 sinks reach from the west port registers to the
  ``llr_`` output stage at the east edge, so its inside sinks pay for the
  widest span as well.
- The builder's first buffer stands at the middle of that box, 120 um from the
  group gate. The ICGx2 drove that wire alone (119 ps), and the register
  root's BUFx4 likewise (90 ps).

Fix
---

Each of the four subtree roots now drives one BUFx16f beside it for its
sinks inside the die and one for each die edge that holds some of its sinks,
and each of these nets gets its own tree. The split buffers must be fixed,
because the builder moves a tree's driver to the middle of its sinks
otherwise (first try, ``pregel_demod_close_tree_try_1``: the split buffers
went to the edges and the west subtree reached 455.1 ps). The pads then level
the subtrees to the slowest, the packet gate's inside subtree.

The H-tree's middle branch drives the QR engine's gate and the top's tap. Its
buffer arrived 30 ps before the lanes' branch buffers at their taps' inputs,
and the top's tap (BUFx4 with four roots) was 22 ps slower than the QR
engine's gate (ICGx2 with one pin). A table of middle buffer against tap
buffer on the tree of ``pregel_demod_close_cts_2`` (run
``pregel_demod_close_taps_table``) gave at SS:

.. list-table::
   :header-rows: 1

   * - middle buffer, top tap
     - lane taps (ps)
     - QR engine tap (ps)
     - top tap (ps)
     - spread (ps)
   * - BUFx8, BUFx4 (before)
     - 292.7
     - 262.7
     - 284.5
     - 30.0
   * - BUFx4, BUFx4
     - 292.5
     - 286.8
     - 313.0
     - 26.2
   * - BUFx5, BUFx6f
     - 292.6
     - 273.4
     - 277.2
     - 19.2
   * - BUFx4, BUFx6f (chosen)
     - 292.5
     - 288.5
     - 293.1
     - 4.6

The chosen pair spread by 14.1 ps at TT and 18.6 ps at FF in the same table.
The subtree roots keep the wrapper's BUFx4.

Tries that failed
-----------------

- Buffers at every branching point longer than 40 um (``-branching_point_buffers_distance 40``,
  ``pregel_demod_close_tree_try_2``): the packet gate's inside subtree went
  from 365.0 to 439.1 ps.
- The inside sinks split again into the spine west of the QR engine, east of
  it and over it (``pregel_demod_close_tree_try_3``): the 1,924 sinks east of
  the engine got a tree of two buffer levels, whose root drove every leaf
  buffer (412 ps on one stage), and that subtree reached 659.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure at SS
     - ``pregel_demod_real_cts_2``
     - ``pregel_demod_close_cts_1``
     - ``pregel_demod_close_cts_2``
     - ``pregel_demod_close_cts``
   * - placement
     - ``pregel_demod_real_place``
     - ``pregel_demod_close_place_1``
     - ``pregel_demod_close_place_1``
     - ``pregel_demod_close_place``
   * - tree
     - one net a root
     - one net a root
     - split at the roots
     - split, H-tree balanced
   * - slowest subtree before pads (ps)
     - 432.1
     - 440.7
     - 365.0
     - 362.6
   * - top sinks below the tap, mean (ps)
     - 430.5
     - not reported
     - 363.5
     - 360.7
   * - packet gate, west edge, mean (ps)
     - 507.5
     - not reported
     - 339.4
     - 336.8
   * - tap spread SS, TT, FF (ps)
     - 30.0, 29.6, 28.2
     - not reported
     - 30.0, 29.6, 28.2
     - 4.7, 13.9, 18.5
   * - pin to tap (ps)
     - 262.7 to 292.7
     - not reported
     - 262.7 to 292.7
     - 288.7 to 293.4
   * - WNS, TNS after the tree and repair (ps)
     - -123.3, -1,574.8
     - -102.0, -1,086.9
     - -53.7, -561.7
     - -25.1, -105.8
   * - hold at FF (ps)
     - -101.0
     - -96.0
     - -25.7
     - -27.5
   * - hold buffers (cap reached)
     - 3,822
     - 3,825
     - 3,824
     - 3,820

The hold repair still stops at its cap::

  [INFO RSZ-0046] Found 1695 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3820 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The worst hold path left is a lane output into its channel register, where
one stage of the packet gate's inside subtree takes 165.9 ps at FF::

  clkbuf_3_5_0_clk_split_5/Y       58.86   325.45
  clkbuf_8_178__f_clk_split_5/Y   165.86   491.32
  u_channel_lane3.return_data[58]$_DFF_P_/CLK

The builder put no buffer on levels 4 to 7 of its topology there, so one
BUFx16f drives the wire to 32 leaf buffers. That stage also makes the spread
of the subtree (306.3 to 451.6 ps at SS) and keeps its mean 60 ps above the
common target. The builder places a buffer on its segments every
``-distance_between_buffers`` (100 um here), so the short segments of those
levels got none. With 50 um on the same placement (run
``pregel_demod_close_tree_try_4``, tree only) the packet gate's inside tree
came to 337.2 ps before pads and the top's mean to 340.6 ps (291.2 to 441.5
ps) at SS. That tree came after the global route of this one had started, so
it was not taken into the route, and it is the next step for the top's tree.
Nothing here was routed or extracted, and the placed H-tree estimates read
20 to 30% above extraction in earlier runs.
