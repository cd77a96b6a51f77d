Idle and full-load power by level, final top of run pregel_demod_final_9
========================================================================

``make own-power OWN_THREADS=2``, as part of run ``own_checks_final_5``, on
the final netlists and SPEF of runs ``pregel_demod_final_9``,
``detector_lane_eco_10`` and ``qr_engine_final_3``, with the method of run
``power_final_1``. SRAM power is an estimate, at the specification's figures
and from the kit's typical-only models.

The run's lines::

   workload standard cells  283.727 mW: sequential 67.185, combinational 170.310, clock 46.247; 53896 pins set, 980309 propagated
   idle     standard cells    5.135 mW: sequential 1.890, combinational 0.523, clock 2.741; 53896 pins set, 980309 propagated
   SRAMs 72.0 mW in both runs, not in the shares below
   level       cells full   cells idle  idle %  SRAM stated    SRAM full    SRAM idle    full mA    idle mA
   u_lane0      51.025 mW     0.341 mW    0.7%      14.4 mW    23.683 mW     1.428 mW       93.5       21.1
   u_lane1      51.060 mW     0.341 mW    0.7%      14.4 mW    23.686 mW     1.428 mW       93.5       21.1
   u_lane2      51.024 mW     0.341 mW    0.7%      14.4 mW    23.688 mW     1.428 mW       93.5       21.1
   u_lane3      51.131 mW     0.341 mW    0.7%      14.4 mW    23.690 mW     1.428 mW       93.6       21.1
   u_qr         60.631 mW     0.587 mW    1.0%       0.0 mW     0.000 mW     0.000 mW       86.6        0.8
   top          18.857 mW     3.182 mW   16.9%      14.4 mW    17.965 mW    17.925 mW       47.5       25.1
   design      283.727 mW     5.135 mW    1.8%      72.0 mW   112.712 mW    23.637 mW      508.2      110.2
   PASS idle power: 5.13 mW idle against 283.73 mW at full load, 1.8%, limit 15%

Only the top's own cells changed against run ``power_final_2``: 18.857 mW at
full load against 18.830 mW, and 3.182 mW idle against 3.163 mW. The
partitions' figures are the same to the digit.
