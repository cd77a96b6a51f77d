Scan shift target at the final stage
====================================

``make own-scan-shift`` at the final stage read ``build/detector_lane/6_final.v``,
``build/qr_engine/6_final.v`` and ``build/pregel_demod/6_final.v``, which held
the netlists of run ``pregel_demod_scan_2``: the lane's written from its
filled database, the QR engine's and the top's final ones. It ran the lane
and the QR engine alone, then the assembled top, each in two simulations at
once, and passed in 20.8 minutes. The compiler took 3.3 GB at most, and each
simulation of the top 1.4 GB::

   PASS scan shift: 4 of 4 chains shift up to 2797 cycles with scan_en high, 10388 of 10388 scan flops traced, 2 simulations, 1.9 min in all
   PASS scan shift: 4 of 4 chains shift up to 2455 cycles with scan_en high, 9018 of 9018 scan flops traced, 2 simulations, 1.8 min in all
   simulation 0: chains 0 2 4 6 8 10 12 14 16 17 20 21, 2797 cycles, 16.3 min, exit status 0
   simulation 1: chains 1 3 5 7 9 11 13 15 18 19 22 23, 2797 cycles, 12.7 min, exit status 0
   PASS scan shift: 24 of 24 chains shift up to 2797 cycles with scan_en high, 55166 of 55166 scan flops traced, 2 simulations, 17.0 min in all

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - cycles
     - run time
   * - lane alone
     - 4 of 2,597 flops
     - 10,388
     - 2,797
     - 1.9 min
   * - QR engine alone
     - 2 of 2,255 and 2 of 2,254 flops
     - 9,018
     - 2,455
     - 1.8 min
   * - assembled top
     - 24, as listed in run ``pregel_demod_scan_2``
     - 55,166
     - 2,797
     - 17.0 min

Each chain's inversions equal its flops, since no chain holds an inverter.
The chains were dealt to the two simulations by length and flop count, which
put the lanes' even chains together. Those cost more to simulate than the
odd ones (1.8 against 1.5 minutes in the lane alone), so one simulation of
the top ended 3.6 minutes after the other. The split was changed after this
run (run ``pregel_demod_scan_4``).

The lane's netlist must be replaced by the one of its final database when its
ECO stage has written it, and the target run again.
