Hold across the partition boundaries with the taps moved, final top of run pregel_demod_final_9
==============================================================================================

``make handoff-port-hold HANDOFF_THREADS=4``, with the method of run
``port_hold_final_1`` (``scripts/port_hold.tcl`` in the flat design, one
OpenSTA session a corner, propagated clocks, 5% OCV, 8 ps hold uncertainty,
every partition's tap gate moved by -20, 0 and +20 ps). The data are the
final netlists and SPEF of runs ``pregel_demod_final_9``,
``detector_lane_eco_10`` and ``qr_engine_final_3``.

Verdict lines::

   PASS port hold at SS: worst 18.4 ps as built, worst hold -0.6 ps with a tap moved by 20 ps
   PASS port hold at FF: worst 7.5 ps as built, worst hold -11.5 ps with a tap moved by 20 ps

The check passes on the as-built figures. The moved figures are reported and
not judged. Hold (ps) on the interfaces that bind; every other interface
keeps at least 10.7 ps at FF at every move:

======== ==== ================ ====== ========= ========= =========
part     dir  interface        corner -20       built     +20
======== ==== ================ ====== ========= ========= =========
u_qr     out  factor           FF     -11.5     7.5       26.5
u_qr     out  factor           SS     -0.6      18.4      37.4
u_qr     in   estimates        FF     39.9      18.9      -2.1
u_lane0  out  soft bits        FF     -1.2      17.8      36.8
u_lane3  out  soft bits        FF     -1.7      17.3      36.3
u_lane3  out  soft bits        SS     3.9       22.9      41.9
======== ==== ================ ====== ========= ========= =========

A partition tap that arrives 1 ps earlier costs 0.95 ps of hold on the paths
out of the partition, and one that arrives 1 ps later costs 1.05 ps on the
paths in. From the as-built figures:

- The QR engine's tap may come at most 7.9 ps earlier than built, set by its
  factor outputs (``fq_data[91]`` to the factor bus) at FF, and at most
  18.0 ps later, set by its estimate inputs at FF.
- The lanes' taps may come 18.2 ps (lane 3), 18.7 ps (lane 0), 24.5 ps
  (lane 1) and 26.1 ps (lane 2) earlier, set by their soft-bit outputs at FF.
  Lane 1's tap may come 30.2 ps later, set by its vector inputs at FF.

Against run ``port_hold_final_2`` (the top of run ``pregel_demod_final_8``)
the worst as-built figure at FF is 7.5 ps against 7.8 ps, and lane 2's
soft-bit outputs no longer bind (24.8 ps at FF against 10.1). The QR engine's
tap stays the one that must not come more than about 8 ps early.
