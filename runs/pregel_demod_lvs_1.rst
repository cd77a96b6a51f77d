Top LVS and DRC markers of run pregel_demod_final_2 traced to their shapes
===========================================================================

We took each LVS and DRC item that failed in the top's sign-off run
``pregel_demod_final_2`` back to the shapes in its merged GDS, and checked
the well fix with sign-off's LVS on a copy of that database. No route was
run.

Untapped n-wells
----------------

Sign-off reported::

  wells  fail  1624 n-wells reach no tap (fill every row): 281.088,237.594 um,
               281.088,208.974 um, 281.088,219.774 um, 281.088,226.254 um,
               281.088,199.794 um and 1619 more

Every listed point is the centre of a full n-well row of the QR engine, but
the islands are not the QR engine's alone. Merged over the whole GDS, the
partitions hold 1,680 n-well rows, and the 1,624 are exactly those rows that
have no ``TAPCELL_ASAP7_75t_R`` and hold a cell whose master the top also
places:

=================== =========== ========
instance            n-well rows reported
=================== =========== ========
u_qr                208         208
u_lane0 to u_lane3  368 each    354 each
=================== =========== ========

Every one of those rows holds a ``TAPCELL_ASAP7_75t_L``, which both
partitions use (their own runs ``qr_engine_tree_1`` and
``detector_lane_final_noeco`` pass the item). The top placed
``TAPCELL_ASAP7_75t_R``. The check takes as taps only the well-tap masters
that the top's own database places, so the partitions' taps were not seen.
The 14 rows of each lane left out of the count hold only fillers, taps and
cells that the top does not place.

The top's floorplan now taps and caps its rows with ``TAPCELL_ASAP7_75t_L``,
the partitions' cell. The floorplan stage on the synthesized netlist of the
next top run places 17,572 of them, as many as before.

To see the check pass before a new route, we swapped the 17,572 taps of the
``pregel_demod_final_2`` database to ``TAPCELL_ASAP7_75t_L`` in OpenROAD
(``swapMaster``, same size and supply pins), wrote its DEF, streamed the GDS again
with the top's ``gds.py`` and the same partition views, and ran
``signoff run signoff/pregel_demod.toml --only lvs -j 3`` on it (9 min 41 s,
7.3 GB peak)::

  gds/cells  pass  0 cells differ between the GDS and the database
  wells      pass  0 n-wells reach no tap (fill every row)
  shorts     fail  3 shorts: the inside of u_lane2 to u_estimate.hest_data_q[56],
                   net2012 to net2279 to net2295 to net314, net233 to net501 to
                   the inside of u_lane1

Shorts
------

The top of ``pregel_demod_final_2`` was routed on the lane's placement
abstract, whose obstructions on M1 to M5 run from y = 2.137 um to 200.903 um
of the lane. The lane's final layout has signal wires on M2 to M5 below and
above that, between 1.291 and 2.137 um and between 200.903 and 202.244 um,
which its final LEF obstructs. We intersected the top's own metal on M1 to M5
with each partition's metal in the merged GDS. Apart from pin and supply
strap contacts on M4 and M5, only M2 overlaps, all in the lane's lower band:

======== ========= ======================================== =====================
instance overlaps  top nets                                 lane y (um)
======== ========= ======================================== =====================
u_lane0  14        net2012, net2279, net2295, net314 and 9  1.305 to 1.710
                   nets of the lane's own pins
u_lane1  2         net233, net501                           1.305 to 1.710
u_lane2  1         ``u_estimate.hest_data_q[56]``           1.692 to 1.698
u_lane3  0
======== ========= ======================================== =====================

The three reported shorts are these. For example, the wire from
``_18566_/Y`` to ``wire648/A`` runs on M2 at y = 205.695 um from x = 6.489 to
44.361 um and lies on a lane M2 wire between 37.607 and 44.375 um. ``net2012``
(y = 220.437 um), ``net2279`` and ``net314`` (220.365 um) and ``net2295``
(220.401 um) cross u_lane0's lower band from x = 10.1 to 127.1 um. The other
nine nets of u_lane0 touch lane wires of their own pin's net, which is no
short.

The final LEF obstructs M1 to M5 from 1.291 to 202.244 um, and the lane's GDS
has no metal on M1 to M5 outside that box, its west strip of 2.16 um
included. The next top run, placed and routed on that LEF, cannot put a wire on
these shapes, so no flow change is needed for the shorts.

DRC
---

``rule/M4.S.2`` (96 markers, M4 spacing 40 nm). Every marker lies on a
``fakeram7_2048x39`` at one of 23 signal pins (``rd_out[0]``, ``rd_out[3]``,
up to ``addr_in[8]``) whose LEF shape, x = 0 to 0.024 um, faces an M4 supply
strap of the same macro at x = 0.048 um, with 24 nm between. All 96 markers
match such a pin and edge. Both shapes are the kit's LEF abstract, which
sign-off checks as metal, so each copy carries 46 edge markers whatever the
top draws (276 on the die, of which the sampled windows found 96). No
setting of the top's flow can move them.

``rule/M6.W.3`` (4 markers, M6 width an even multiple of 32 nm). The H-tree's
non-default rule doubles width and spacing on M6 and M7 (64 nm). Where the
router drops an H-tree wire from M7 to M5 it leaves a short M6 piece at that
width, and the deck flags an M6 piece under 641 nm long whose width is an even
multiple of 32 nm. The tech LEF's width table for M6 and M7 allows 0.032,
0.16, 0.288, 0.416 and 0.544 um only. The merged GDS holds 10 such pieces, all on H-tree nets
(``clk_htree_root``, ``clk_htree_west``, ``clk_htree_east``,
``clk_htree_middle`` and two centre nets), for example at (288.80, 124.66),
(363.06, 243.44) and (199.13, 99.25) um. M7 has none. The H-tree's rule needs a width from the table (or
the default width with the wide spacing) on M6 and M7, which is a change of
the H-tree script.

============== =========================== ==================================
item           before                      after
============== =========================== ==================================
wells          1,624 islands               0 (taps swapped on a copy)
shorts         3                           expected 0 on the final LEF, not
                                           yet routed
M4.S.2         96 on 491 windows           unchanged, kit abstract
M6.W.3         4 on 491 windows, 10 pieces unchanged, H-tree rule
============== =========================== ==================================

Not checked here: DRC on the swapped copy, the windows that sampling left
out, and a route of the top with the new taps.
