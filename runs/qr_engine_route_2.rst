QR engine: routed run of the reworked RTL
=========================================

The QR engine with its reworked multiplier stages, mapped by ABC without
dc2, was taken from synthesis to GDS on main (commit 111cb1c) with
``make -f mk/flow.mk qr_engine-gds``, four threads, in about 70 minutes.
The routed run of the RTL before the rework is in ``qr_engine_route_1``.

==================================== =============== ===============
figure                               qr_engine_route_1 qr_engine_route_2
==================================== =============== ===============
placed WNS at SS                     -177.2 ps       -26.3 ps
routed setup at SS (final)           -163.7 ps       -8.7 ps
routed TNS at SS                                     -22.9 ps
hold at SS / FF (final)              +9.2 / +6.4 ps  +27.9 / +6.0 ps
router DRC markers                   0               0
cells                                                44,895
hold buffers, share of cell area     1.7%            1.73%
SLVT share of cells                  12.4%           1.7%
utilization                          60.2%           60.7%
clock insertion at SS, mean          274.5 ps        272.8 ps
clock skew at SS / FF                29 ps           22.3 / 15.2 ps
==================================== =============== ===============

From the final report (``build/qr_engine/reports/6_final_summary.txt``)::

   wns_ps -8.7
   tns_ps -22.9
   hold_ss_ps 27.9
   hold_ff_ps 6.0
   max_slew_violations 0
   insertion_ss_mean_ps 272.8
   sinks_outside_window 6420

After the tree the insertion was on target (292.0 ps mean, 279.9 to
299.7 ps, no sink outside the 25 ps window), and the extracted clock wires
of the routed database read about 19 ps faster, as in the first routed run.
The root delay chain is still sized on the estimated wires, so 6,420 of the
9,019 sinks fall more than 25 ps below the common target of 300 ps. The ECO
stage found no hold, slew or load violation and left the database as it
was. The setup miss of -8.7 ps is within the ECO stage's reach but the stage
repairs only hold, slew and load, so it stays open.

Sign-off run
------------

``make -f mk/flow.mk signoff-qr_engine`` on this database (run
``qr_engine_signoff_2``) ended::

   SIGNOFF FAIL qr_engine (not signed off): 22 passed; failed: record;
   open: gatesim, rtl, structure, slack

DRC, LVS, routing, grid, IR drop, power, electrical, corners, clocks,
coverage, equivalence and mutants passed. The record check failed because
``runs/signoff.csv`` held the first routed run's figures (setup -163.7 ps,
28.6 mW); those figures were recorded again from this run with
``--record``. The open items are in ``signoff/pending``: setup (-8.7 ps on
6 endpoints), the gate-level runs from the second random start (a soft-bit
beat at the top's port before the reset has acted), the register
correspondence with the RTL (1,499 of 9,218 registers) and the unread
``test_mode``.
