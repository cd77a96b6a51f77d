Detector lane: four trials on the read-data overflow
====================================================

With the registers held inverted (commit 078524a) the lane's global route
overflows by 690, on M2 and M4, on the read data of the bottom macros of
columns 1 and 2 (run ``detector_lane_polarity_groute_1``). The placer puts
those columns' capture registers east of column 3's macro, so the nets run
east through the band past macros that block M1 to M4.

================================= =========================================
trial                             result
================================= =========================================
band between the macro rows of    placed WNS -5.6 ps; overflow 660 (M2 360,
43.2 um instead of 30.24 um (run  M4 300); core 168.0 x 211.7 um
``detector_lane_groute_21``)
an inclusive region for each      detailed placement failed on 1,523 of the
column's registers in the band    repair's wire buffers (DPL-0034)
(run ``detector_lane_place_21``)
================================= =========================================

The placer's message for the second trial::

   [INFO DPL-0034] Detailed placement failed on the following 1523 instances:

A third trial gave each column's region only the middle half of the band,
so that other cells kept the rest (run ``detector_lane_groute_22``). The
lane then placed at -302.5 ps, and its global route overflowed by 52,809
(37,759 on M2), since the registers pulled their logic into a band that
could no longer hold it.

A fourth trial placed the lane timing-driven, which weighs the SRAM read
paths (run ``detector_lane_groute_23``). Overflow fell to 360 (330 on M2)
at a placed WNS of -4.6 ps, but global placement took 474 s instead of about
150 s, which the CI flow through placement would carry, and R1 is still not
met, so the setting was not kept either.

A taller band gives the horizontal layers more tracks but does not move the
capture registers, and the regions held them but left no legal sites for the
buffers that the repair put on their nets. None of them was kept. Not
tried: regions with the buffers of those nets added to them, and the pin
channel widened towards 12 um.
