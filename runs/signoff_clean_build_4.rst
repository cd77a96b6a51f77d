Clean build 4
=============

``make -j2 signoff TOP_THREADS=8`` in a clean clone of commit f0aa6a1, with
its build folder empty, started at 23:50. Against run ``signoff_clean_build_3``
every ECO round that keeps the clock wires now takes the tree's double
spacing off, and the marker retry also routes the nets around each marker.

QR engine
---------

Its first ECO round, on sign-off's extraction of the filled database::

   eco: before setup_ss_ps -14.7
   eco: cells added 0, resized 56, nets rerouted 172
   eco: non-default rule taken off 11 nets
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

The detailed route went 492, 29, 6 and 0 markers in four passes, where the
same round of run ``signoff_clean_build_3`` stayed at 20 for 60 passes. The
second round found nothing to repair on the first round's extraction, and
the final stage (the flow's extraction) reads:

========================= ===========
figure                    value
========================= ===========
setup at SS               +9.2 ps
hold at SS                +10.2 ps
hold at FF                +7.3 ps
slew and load pins        0
========================= ===========

Not done when this record was written
-------------------------------------

The lane was in its first ECO round. Its views, the top, the sign-off runs
of the three levels and the own scripts were still to run, so no figure of
this build stands in the README.
