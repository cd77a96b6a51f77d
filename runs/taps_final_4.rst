H-tree tap report on the final top, fourth build
================================================

``make handoff-taps`` on the final database and SPEF of run
``pregel_demod_final_9``, with the partitions' final views of runs
``detector_lane_eco_10`` and ``qr_engine_final_3``, one OpenROAD session a
corner. Arrivals are extracted, without derates, from the ``clk`` pin. The
lanes share one set of below-tap figures, from the insertion that their views
were written with.

Lines at SS::

   tap                    arrival (ps)
   u_lane0/clk                   171.9
   u_lane1/clk                   178.3
   u_lane2/clk                   168.6
   u_lane3/clk                   173.4
   u_qr/clk                      164.6
   u_tap_top.u_buf/Y             164.4
   spread 14.0 ps, pin to tap 164.4 to 178.3 ps
   top sinks 4337 below tap: mean 299.8, 263.6 to 343.9 ps, target 300.0 at SS
   top sinks within 25 ps: 4094 of the mean, 4094 of the target
   tap                      to tap     mean      min      max    to sink
   u_lane0/clk               171.9    271.6    224.1    321.6      493.5
   u_qr/clk                  164.6    293.0    282.7    305.0      469.6
   u_tap_top.u_buf/Y         164.4    299.8    263.6    343.9      508.3
   clock slew: register clock pins up to 28.6 ps, 0 over 60 ps; any clock input up to 182.5 ps (clkbuf_6_5__f_clk_split_3/A)
   subtree                region        sinks     mean      min      max
   clock_top_regs         north           538    297.8    263.6    343.9
   u_gate_packet.u_icg    beside_east    1585    302.6    296.2    331.6
   u_gate_packet.u_icg    north          1394    293.2    278.4    326.7

==================================== ============ ============ ============
figure                               SS           TT           FF
==================================== ============ ============ ============
tap spread (limit 20 ps at SS)       14.0         17.1         20.2
pin to tap (limit 200 ps)            164.4-178.3  129.6-146.8  110.7-130.9
top sinks within 25 ps of the mean   4,094        4,151        4,195
==================================== ============ ============ ============

Spread and pin to tap meet their limits at SS. At FF the spread is 20.2 ps,
0.7 ps more than on the top of run ``pregel_demod_final_8``; lane 1's tap is
the latest at every corner and the QR engine's the earliest.

At SS 4,094 of the top's 4,337 sinks lie within 25 ps of the 300 ps target,
against 4,158 in run ``taps_final_3``. The build placed the top again on the
lane's final abstract, so its tree was built again too. The window misses
are in the north region of the register tree (263.6 to 343.9 ps) and in the
packet gate's branches beside the lanes (up to 333.9 ps), the same subtrees
as before.
