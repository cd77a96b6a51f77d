H-tree tap report on the final top, second build
=================================================

``make handoff-taps`` on the final database and SPEF of run
``pregel_demod_final_7``, with the partitions' final views of runs
``detector_lane_eco_7`` and ``qr_engine_final_3``, one OpenROAD session a
corner. Arrivals are extracted, without derates, from the ``clk`` pin. The
lanes share one set of below-tap figures, from the insertion that their views
were written with.

Lines at SS::

   tap                    arrival (ps)
   spread 12.7 ps, pin to tap 162.5 to 175.2 ps
   top sinks 4337 below tap: mean 306.3, 265.7 to 343.8 ps, target 300.0 at SS
   top sinks within 25 ps: 4072 of the mean, 4038 of the target
   tap                      to tap     mean      min      max    to sink
   u_lane0/clk               171.4    274.7    227.3    326.8      498.2
   u_lane1/clk               173.6    274.7    227.3    326.8      500.4
   u_lane2/clk               168.1    274.7    227.3    326.8      494.9
   u_lane3/clk               175.2    274.7    227.3    326.8      502.0
   u_qr/clk                  162.7    293.0    282.7    305.0      467.7
   u_tap_top.u_buf/Y         162.5    306.3    265.7    343.8      506.3
   u_gate_factor.u_icg    beside_east     140    303.0    301.5    308.5
   u_gate_packet.u_icg    beside_east    1585    315.6    309.1    341.7
   u_gate_packet.u_icg    beside_west     123    314.8    305.4    335.9
   u_gate_packet.u_icg    east             95    303.4    299.9    306.4
   u_gate_packet.u_icg    north          1394    297.3    282.8    335.8
   u_gate_packet.u_icg    west            310    310.4    302.3    326.8

==================================== ============ ============ ============
figure                               SS           TT           FF
==================================== ============ ============ ============
tap spread (limit 20 ps at SS)       12.7         15.7         18.6
pin to tap (limit 200 ps)            162.5-175.2  128.0-143.7  109.3-127.9
==================================== ============ ============ ============

At SS 4,038 of the top's 4,337 sinks lie within 25 ps of the 300 ps target
(4,072 within 25 ps of their mean, 306.3 ps). Spread and pin to tap meet
their limits at SS, as in run ``taps_final_1``.

