Top metal against the partitions on the lane's final LEF
========================================================

The top run made after ``pregel_demod_eco_2`` was placed and routed on the
lane's final LEF, whose obstructions on M1 to M5 cover the lane's whole
metal, with the top's bus ports kept whole and a buffer at every port. Its
detailed route ended with 0 markers in 32 min and the ECO's route with 0 in
32 min. Its floorplan came before the tap change of run
``pregel_demod_lvs_1``, so it still places ``TAPCELL_ASAP7_75t_R``.

We repeated the probe of run ``pregel_demod_lvs_1`` on its GDS, streamed by
``make top-gds`` after the ECO, and on a GDS streamed from its detailed route
before the ECO. The probe intersects the top's own metal on M1 to M5 with the
metal of every partition instance and drops what lies on the partition's LEF
pins, where top wires and supply straps must land.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pregel_demod_final_2``
     - this run
   * - top M1 to M5 on partition metal, off the partition's LEF pins
     - 17
     - 0
   * - top M4 and M5 on u_qr's pins
     - 1,180
     - 1,179
   * - top M4 and M5 on a lane's pins
     - 2,837 to 2,871
     - 2,837 to 2,871
   * - short M6 pieces at 64 nm width
     - 10
     - 8

The top's wires no longer reach the lane's wires, so the three shorts of
``pregel_demod_final_2`` cannot recur here. The eight M6 pieces are again the
H-tree's drops from M7 to M5 (for example at (281.50, 124.66) and (199.13,
99.25) um), so ``rule/M6.W.3`` will stay until the H-tree's rule on M6 takes a
width from the layer's width table.

Sign-off's LVS was not run on this GDS, because its peak on the copy of run
``pregel_demod_lvs_1`` was 7.3 GB. Its wells item will still fail on this run,
since its rows carry ``TAPCELL_ASAP7_75t_R``. A top run from the floorplan
stage on, with the partitions' tap cell, is needed to show both items in
sign-off.
