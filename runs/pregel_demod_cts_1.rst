Top clock tree: H-tree, the top's own tree and repair
=====================================================

These runs took ``pregel_demod`` from its placed database through ``make
top-cts`` and ``make top-taps`` on the interim partition views (lane 135 x 200
um, QR engine 152 x 36 um, budget timing model). From the tree on, the views
put the partition's port registers 300 ps behind its clock pin at SS and 165
ps at FF, which is the common below-tap target and the FF to SS ratio of the
top's own tap. Parasitics are estimated from placement, with clock nets at
the M6 values, because the nets above the leaves are routed on M6 and M7.
Every figure here is an estimate.

H-tree
------

``htree.tcl`` finds the lanes and the QR engine by their masters, the tap gate
of each from the net on its ``clk`` pin, the top's tap as ``u_tap_top.u_buf``,
the centre from the die box and the cross bar and riser columns from the
floorplan's M6 and M7 corridors. It places and fixes:

================= ===================== =================== ===========================
cell              master                lower left (um)     drives
================= ===================== =================== ===========================
``htree_root``    BUFx16f               232.308, 0.270      trunk, first half
``htree_trunk``   BUFx16f               232.308, 100.440    trunk, second half
``htree_centre``  BUFx16f               232.308, 200.340    cross bar, centre branch
``htree_west``    BUFx12f               150.390, 209.790    taps of ``u_lane0``, ``u_lane2``
``htree_east``    BUFx12f               314.442, 209.790    taps of ``u_lane1``, ``u_lane3``
``htree_middle``  BUFx12f               232.416, 142.560    taps of ``u_qr``, the top
================= ===================== =================== ===========================

The lane gates stand on their risers level with the lane clock pins, 34.75 um
from their branch buffer. The QR engine's gate stands 34.75 um above the
middle branch buffer (232.416, 177.120) and the top's tap as far below it
(232.740, 107.730). The H-tree nets get a rule of double width and
spacing on M6 and M7, and the corridors are opened for the global router,
which routes clock nets without register sinks first and on M6 and M7 only
(``set_routing_layers -clock M6-M7``).

The centre branch was moved twice. Its buffer beside the centre buffer left
the QR engine's tap early. At the lanes' branch length (92 um) the QR gate had
to drive 58 um to its clock pin and came late. At 58 um the taps agree:

============================== ================ =============== ==========
centre branch buffer            QR tap (SS, ps)  lane taps (ps)  spread
============================== ================ =============== ==========
beside the centre buffer        254.6            278.1 to 279.3  24.8
92 um down the trunk            317.8            283.4 to 284.6  34.4
58 um down the trunk            278.6            280.3 to 281.5  4.4
============================== ================ =============== ==========

These three rows were read with clock nets at the M5 values, before the
estimate moved to M6. The trunk got its repeater between the first and the
second row, which kept the centre buffer's input slew at 49 ps.

Tap report
----------

``build/pregel_demod/reports/4_cts_taps.txt``, no derates::

  corner SS, 4_cts, estimated parasitics, no derates
  u_lane0/clk                   257.6
  u_qr/clk                      260.0
  u_tap_top.u_buf/Y             259.0
  spread 3.4 ps, pin to tap 256.6 to 260.0 ps
  top sinks 5118 below tap: mean 413.5, 375.8 to 560.8 ps, target 300.0 at SS
  corner TT ...
  spread 0.9 ps, pin to tap 189.1 to 190.0 ps
  corner FF ...
  spread 2.5 ps, pin to tap 148.2 to 150.8 ps

The taps meet the 20 ps window at every corner. The pin-to-tap delay is
within 200 ps at TT and FF, but 260 ps at SS.

The top's own tree
------------------

The top's tap drives the two group gates and two buffers matched to the tap,
one for the top's registers and one for the six symbol-buffer SRAMs. The tree
builder runs on those four nets and on ``pclk``. Each subtree is then padded
with buffers at its root to the slowest one, because no subtree reached the
300 ps target. We compared the builder's settings on the subtrees' sinks
(mean, and fastest to slowest, in ps below the tap, SS):

=========================================== ============== ============== ===========
settings                                    registers      packet gate    factor gate
=========================================== ============== ============== ===========
builder defaults, clock nets at M5          473            536            291
30 sinks within 80 um, repeater every 150   446 (343-691)  370 (333-524)  268
20 sinks within 40 um, BUFx24 root          402            414            291
defaults, buffers off the partitions        250 (236-390)  468 (454-621)  291 (284-305)
as above, repeater every 150 um             311 (280-461)  432 (375-603)  375
as above, repeater every 100 um (chosen)    311 (280-461)  421 (392-568)  305 (294-323)
=========================================== ============== ============== ===========

With the builder's defaults the packet tree had ten levels, most of them
single repeaters. The first two rows hang the SRAMs on the register tree's
nearest leaves, which lay 133 to 177 um away. The last rows give them their
own root. After the pads the subtrees read 407 to 424 ps, and over all 5,118
sinks 414 ps with a spread from 376 to 561 ps. The slow tail is the port
registers at the west and east edges.

Repair with the built tree
--------------------------

The first repairs stopped the stage::

  [INFO RSZ-0046] Found 1870 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [ERROR RSZ-0060] Max buffer count reached.

There were three causes. The APB words that cross to ``clk`` were held to a
same-edge hold check (``u_apb.push_data[49]`` to
``u_core_control.slot_format[52]``, -450 ps), although the receiving side
takes them only after the synchronized request. The SDC now drops hold
between ``clk`` and ``pclk`` in both directions, next to the existing bounds.
The pad loop stopped at the first pad, which makes a gated subtree faster
because it takes the long root wire off the ICGx2, so the factor subtree sat
at 267 ps against 444 ps. And the interim views kept their 320 ps hold at FF,
where the top's clock arrives in half the time. After these fixes:

========================== ============= ============= ===============
run                        hold (ps)     setup (ps)    hold buffers
========================== ============= ============= ===============
first                      stopped       -357          8,285, stopped
crossings, pads, FF view   +10.0         -257          3,330
tree with 100 um spacing   +8.1          -134          3,205
========================== ============= ============= ===============

The last run's worst setup path is ``llr_ready`` to
``u_llr_output.llr_valid`` (-134 ps), then ``llr_ready`` into the output
stage's spare beat (-90 ps). ``test_mode`` and ``scan_en`` into ``pclk``
registers had read -257 ps, because their input delay counts from the mean
arrival of ``clk`` and the ``clk`` to ``pclk`` bound charged it to them. The
sign-off modes hold both pins by case analysis, so the flow reads
``constraints/pregel_demod_flow.sdc`` after the mode's SDC, which bounds them
by one ``pclk`` period from the pin.

Misses and what was not checked
-------------------------------

- Pin to tap is 260 ps at SS against 200 ps.
- The top's sinks lie 376 to 561 ps below the tap, against 300 +- 25 ps.
  With 260 ps above the tap, the slowest sink is 821 ps from the pin against
  the limit of 595 ps.
- 3,205 hold buffers were inserted. Their share of the cell area is not
  measured here.
- No partition tree exists yet. The partitions' side of the boundary is the
  budget model.
