Own scripts on the top of run pregel_demod_final_9
==================================================

``make own-checks OWN_THREADS=2`` on the final data of runs
``pregel_demod_final_9``, ``detector_lane_eco_10`` and ``qr_engine_final_3``.
The top was built again on the lane's final views, and the partitions are
those of run ``own_checks_final_4``. The target ran every script and failed
on ``own-clock-skew`` alone. Verdict lines are in ``own_checks_final_5.txt``.
Power and IR figures rest on the typical-only SRAM models and are estimates.

================================= ======================= =====================
check                             own_checks_final_4      this run
================================= ======================= =====================
scan shift                        24 of 24 chains         24 of 24 chains
flat setup at SS                  +0.7 ps (top), met      +1.0 ps (top), met
flat hold at FF                   +7.3 ps, met            +5.5 ps (top), met
boundary setup, worst             +124.8 ps               +101.6 ps (top into lane 2)
boundary hold at FF, worst        +7.8 ps                 +7.5 ps (QR engine into the top)
insertion at SS                   503.3 ps                508.3 ps
skew at SS                        104.8 ps                109.4 ps
below a tap at SS, latest         336.2 ps                343.9 ps (limit 330)
hold buffers of the design        2.54%                   2.54%
SLVT share                        1.3%                    1.3%
idle power                        1.8%                    1.8%
top IR, own script                0.67% VDD, 0.71% VSS    0.67% VDD, 0.73% VSS
utilization, placed               54.9%, 58.3%            54.9%, 58.3%
top channels                      11.91 um                11.91 um
coverage, lines and branches      met                     met
================================= ======================= =====================

The clock lines at SS::

   tree       sinks      tap      min      max     mean  below tap
   top         4337    164.4    428.0    508.3    464.2 263.6..343.9
   u_lane0    10396    166.2    402.4    500.0    450.4 236.3..333.8
   u_lane2    10396    161.7    398.9    496.5    446.9 237.2..334.7
   u_qr        9018    164.1    451.4    473.7    461.7 287.3..309.6
   FAIL skew at SS: 109.4 ps, limit 100 ps

Flat timing passes at SS and FF inside every level and across every boundary.
The skew is 4.6 ps worse than on the top of run ``pregel_demod_final_8``. The
top's tree was built again with the new placement, and its latest sink is now
343.9 ps below the tap (in the north region of the register tree), against
336.2 ps. The lanes' earliest sink (398.9 ps at lane 2) sets the other end,
and the lanes alone span 398.9 to 506.4 ps, so the skew would stay above
100 ps even with every top sink at the mean.
