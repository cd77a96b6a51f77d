QR engine: root delay chain aimed for extracted wires
=====================================================

The QR engine's final database of run ``qr_engine_final_1`` signed off, but
its mean clock insertion at SS was 272.4 ps after extraction, against the
common target of 300 ps, and 6,725 of 9,018 sinks lay more than 25 ps below
the target. The tree stage sizes the chain of delay buffers between the clock
pin and the tree's root on placement-estimated wires, and reads 292 to 293 ps
there::

   delay buffer 4: mean 292.2 ps, step 24.3 ps
   delay buffers at the root: 4

The extracted tree read 19.2 ps faster in run ``qr_engine_route_3`` and
20.6 ps faster in run ``qr_engine_final_1``, two thirds of it on the last
delay buffer and its long wire to the root buffer.

Fix
---

The tree stage now aims the chain above the target by an offset that a level
may set in ``flow/LEVEL/cts_settings.tcl`` (commit 7a673cc). The QR engine
sets 20 ps. The lane has no such file, so its offset is 0 and its chain is
built exactly as before. The file is an input of the tree stage's stamp. The
loop still stops within half a step of its aim, so the chain got a fifth
buffer::

   delay buffer 5: mean 316.5 ps, step 24.3 ps
   delay buffers at the root: 5, chain target 320.0 ps

We rebuilt the engine from the tree stage to GDS in a build folder of its
own, on four threads, with the placed database of ``qr_engine_final_1``, and
left that run's final database as it was. The route took 2,573 s, and the
ECO stage 1,701 s at a peak of 17.4 GB. The ECO resized 55 cells and swapped
the pins of one, rerouted 174 nets and routed them without a marker or a
``DRT-1231`` stop::

   eco: before setup_ss_ps -12.7
   eco: cells added 0, resized 55, nets rerouted 174
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

Before and after
----------------

========================================= ==================== ====================
figure                                    ``qr_engine_final_1`` ``qr_engine_tree_1``
========================================= ==================== ====================
insertion at SS after the tree (estimate) 293.0 ps             317.4 ps
insertion at SS, extracted, mean          272.4 ps             296.9 ps
sinks at SS, extracted                    261.6 to 285.7 ps    286.2 to 312.2 ps
sinks outside 300 +- 25 ps                6,725 of 9,018       0
insertion at FF, extracted, mean          158.4 ps             172.5 ps
setup WNS at SS before the ECO            -10.7 ps             -12.7 ps
setup WNS at SS (sign-off)                +7.0 ps              +5.6 ps
hold WNS at SS / FF (sign-off)            +26.3 / +3.1 ps      +19.8 / +2.9 ps
port register skew at SS (sign-off)       12.3 ps              14.1 ps
hold buffers                              1.76%                1.78%
router markers after the ECO              15                   0
wire length (sign-off)                    219,125 um           219,380 um
power at TT, workload                     27.81 mW             27.81 mW
========================================= ==================== ====================

Sign-off
--------

The whole run on the new final database (run ``qr_engine_tree_1``) passed,
the record check included, whose figures lie within 2% of those recorded
from ``qr_engine_final_1``::

   PASS  slack        30 of 30 items passed, 420 s
   PASS  clocks       10 of 10 items passed, 786 s
   PASS  drc          3 of 3 items passed, 997 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... cell_area_um2=7445.3 wire_length_um=2.1938e+05 power_mw=27.812
   period_ns=0.941 setup_slack_ns=0.005553 hold_slack_ns=0.002901 ...
   SIGNOFF PASS qr_engine: 26 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, goals, faults

The views were written again from this database, one corner a session. The
insertions measured there are 293.0, 220.3 and 179.0 ps at SS, TT and FF,
and the clock-to-output of ``fq_valid`` at the smallest load 493.2, 352.0 and
273.3 ps.

Not checked
-----------

- The offset is a calibration from two runs of this netlist. A tree built
  again on another placement may read a few ps off it.
- The rtl check rests 35 of 28,519 compare points on random cycles, and the
  drc deck ran on 36 of the die's 144 windows.
- The top's H-tree was laid out for the previous views, in which the engine
  was clocked about 27 ps earlier.
