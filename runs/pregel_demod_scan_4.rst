Scan shift split by partition instance
======================================

In run ``pregel_demod_scan_3`` the chains were dealt to the two simulations by
length and flop count. The lanes' chains are all 2,597 flops long, so the
first simulation got the even chains of every lane. Those cost more than the
odd ones (1.8 against 1.5 minutes in the lane alone), and the first
simulation of the top ended 3.6 minutes after the second.

The script now deals the chains of each partition instance in turn over the
simulations, and each instance starts at the next simulation, so both
simulations get two even and two odd chains of every lane. The partitions
alone split as before. We ran ``make own-scan-shift`` at the final stage again
on the same netlists, with the machine under heavier load from other jobs
(load average 8 to 10), and every chain passed::

   simulation 0: chains 0 2 5 7 8 10 13 15 16 18 21 23, 2797 cycles, 15.1 min, exit status 0
   simulation 1: chains 1 3 4 6 9 11 12 14 17 19 20 22, 2797 cycles, 15.2 min, exit status 0
   PASS scan shift: 24 of 24 chains shift up to 2797 cycles with scan_en high, 55166 of 55166 scan flops traced, 2 simulations, 15.9 min in all

.. list-table::
   :header-rows: 1

   * - run
     - lane alone
     - QR engine alone
     - assembled top, two simulations
     - target in all
   * - ``pregel_demod_scan_3``
     - 1.9 min
     - 1.8 min
     - 16.3 and 12.7 min, 17.0 min in all
     - 20.8 min
   * - ``pregel_demod_scan_4``
     - 2.6 min
     - 2.0 min
     - 15.1 and 15.2 min, 15.9 min in all
     - 20.5 min

The partitions alone took longer in the second run, where the split did not
change, so part of the figures is the machine's load. The chain lengths and
inversions are those of run ``pregel_demod_scan_2``.

With the new split, the QR engine copy of run ``pregel_demod_scan_2`` whose
``beat_slice[35]_reg`` has ``SE`` tied low still fails its chain 1, now in the
second simulation, exit status 1::

   simulation 1: chains 1 3, 2454 cycles, 1.6 min, exit status 0
   FAIL chain 1: 200 of 200 bits wrong, 200 unknown, first at cycle 2254; the output matches no shift, traced length 2254
   FAIL scan shift: 3 of 4 chains shift up to 2455 cycles with scan_en high, 9018 of 9018 scan flops traced, 2 simulations, 1.9 min in all
