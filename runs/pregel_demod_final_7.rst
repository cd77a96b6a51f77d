Top on the partitions with the boundary hold budget
===================================================

``make top-gds TOP_THREADS=8`` in the closure build folder on the final views
of runs ``detector_lane_eco_7`` and ``qr_engine_final_3``, then ``signoff run
signoff/pregel_demod.toml --release -j 5``, with both partitions' own sign-off
runs in the same build folder. The changes against run
``pregel_demod_final_6``:

- Repeaters every 120 um of wire in placement, instead of 150.
- The SRAMs are streamed as empty cells.
- The sign-off run feeds each net at the chip's contact points, 43.2 um apart
  on every M7 strap (``signoff/pregel_demod.sources.toml``).
- The partitions' views carry the 50 ps boundary budget, so the top's hold
  repair works against port registers that have lost most of their hold
  buffers.

Stage times on 8 threads, beside the lane's sign-off run: placement 106 s,
tree 710 s, global route 275 s, detailed route 2,065 s (0 markers), ECO
2,002 s, final 80 s.

The ECO round on sign-off's parasitics::

   before_wns_ss_ps -23.6
   before_hold_ff_ps -6.2
   cells_added 19
   cells_resized 16
   nets_rerouted 199
   drc_markers 0, antenna_violations 0, unrouted_nets 0
   after_wns_ss_ps 1.3
   after_hold_ff_ps 4.8

Sign-off
--------

Excerpt in ``pregel_demod_release_1.txt``.

============================ ====================== ======================
item                         pregel_demod_final_6   this run
============================ ====================== ======================
setup at SS, sign-off        -4.8 ps, one endpoint  met
hold at FF                   +6.5 ps                met
data slew over 320 ps        2 pins, worst 356.4    2 pins, worst 366.6
pin to tap at SS             162.3 to 174.9 ps      162.5 to 175.2 ps
tap spread SS / TT / FF      12.6 / 15.2 / 18.4 ps  12.7 / 15.7 / 18.6 ps
top sinks outside 300 +- 25  236 of 4,337           299 of 4,337
============================ ====================== ======================

The two slew pins are again BUFx16f repeaters at the spine's west edge
(193.9, 286 um) at the end of 187 um hops from the west waist (``wire1239``
at 75.0, 217.9 um to ``wire1238``). The 120 um bound did not split the hop:
the straight line between its ends crosses the corner of ``u_lane0``, where no
repeater can stand, and the repair leaves the hop whole. A repeater at the
waist's east mouth is the fix, not built here.
