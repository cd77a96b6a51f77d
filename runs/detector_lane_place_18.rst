Detector lane: timing repair at placement
=========================================

After clock gating and routability-driven placement the lane placed at
-357.8 ps and -318.9 ns (run ``detector_lane_place_17``). Its repair was
bounded to 2% of the failing endpoints in 3 passes, so that the placement
stage fits into CI. We read the worst paths to see what a longer repair
could still take.

Paths
-----

The worst path is the selectors' step loop, 28 cells from ``low_first``
through the winner's compare to the symbol registers. SLVT is already on its
second half, and no cell on it drives more than 10 loads::

   u_i_selector.low_first[3]_reg/CLK (SDFHx1_ASAP7_75t_SL)
   ...
   _58664_/Y (BUFx3_ASAP7_75t_SL)       10 loads
   ...
   i_symbols[23]_reg/D (SDFHx1_ASAP7_75t_L)
   -357.8   slack (VIOLATED)

Such a path is the RTL's, but below it lie about 2,200 failing endpoints of
which the bounded repair saw only 44. The repair's first step over 10% of
them already took the worst slack from -755 to -362 ps before the step loop
bound it.

Change
------

The lane's repair now takes 10% of the failing endpoints in up to 10 passes
(``repair_tns`` 10, ``repair_passes`` 10)::

   [INFO RSZ-0099] Repairing 222 out of 2222 (10.00%) violating endpoints...
       final |  5 | 3450 | 195 | 6 | 129 | +0.2% | -235.601 | -158406.0 | -197751.6 | 1772 | q_symbols\[25\]_reg/D
   [INFO RSZ-0051] Resized 3450 instances: 631 up, 0 up match, 0 down, 2819 VT

======================== ===================== =====================
figure                   place_17              place_18
======================== ===================== =====================
commit                   f94f542               2106358
repair                   2%, 3 passes          10%, 10 passes
placement stage          142 s                 208 s (240 s on a
                                               loaded machine)
placed WNS               -357.8 ps             -243.5 ps
placed TNS               -318.9 ns             -203.1 ns
failing endpoints        2,013                 1,772
worst gate enable        -290.6 ps             -145.7 ps
SLVT share               4.2%                  5.5%
global-route WNS / TNS   -382.5 ps / -384.1 ns -283.3 ps / -260.9 ns
global-route overflow    0                     0
======================== ===================== =====================

The SLVT share stays far under the specification's 25%. The worst path is
now the I setup unit's centre product (``q_level`` to ``g_centre.re_re``),
with the step loop 6 ps behind it. Both are stages of the RTL that hold
twice the gates of the period, so the goal of -47 ps is not reachable by
repair. CI's lane flow takes about a minute more, about 7 minutes from
synthesis to the placed checks.

Not run
-------

A setup margin and a repair of every failing endpoint were not tried, since
the remaining misses are whole stages of logic.
