Own scripts on the final data, second build
===========================================

``make own-checks OWN_THREADS=2`` on the final files of runs
``pregel_demod_final_7``, ``detector_lane_eco_7`` and ``qr_engine_final_3``,
beside the top's release run. Excerpt of the verdicts in
``own_checks_final_3.txt``. Power and IR figures rest on the typical-only SRAM
models and are estimates.

================================= ======================= =====================
check                             own_checks_final_2      this run
================================= ======================= =====================
scan shift                        24 of 24 chains         24 of 24 chains
flat setup at SS                  -15.1 ps (top to lane)  -6.7 ps inside lanes
flat hold at FF                   -9.1 ps inside lanes    -6.9 ps inside lanes
boundary setup, worst             -15.1 ps                +103.2 ps
boundary hold at FF, worst        +6.2 ps                 +7.6 ps
insertion at SS                   516.2 ps                508.6 ps
skew at SS                        107.6 ps                106.8 ps
hold buffers of the design        3.15%                   2.44%
SLVT share                        1.1%                    1.1%
idle power                        1.8%                    1.8%
top IR, own script                not run                 0.67% VDD, 0.71% VSS
utilization, placed               judged on final         54.9%, 58.3%, pass
top channels                      11.91 um                11.91 um
================================= ======================= =====================

The flat run misses only inside the lanes, on the lane's own sign-off misses.
The utilization of the partitions is now judged on the placed databases, as
a floorplan utilization, and the final figure is reported beside it (lane
56.5%). The skew and the lanes' internal flat misses stay open.
