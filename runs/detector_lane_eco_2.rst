Lane ECO with a bounded incremental route
=========================================

The ECO stage ran again on the filled database of run
``detector_lane_route_2``, with the lane's ``eco_hook.tcl`` allowing the
incremental global route 10 extra iterations and leaving overflow to the
detailed route. The extraction and the repairs gave the same result as run
``detector_lane_eco_1`` (191 cells resized, 1,037 hold buffers), and the
global route ended at once::

  [WARNING GRT-0115] Global routing finished with congestion.

The detailed route did not end. Every pass of the router covers the whole
die with the existing wires in place, so one attempt costs as much as the
full route, and the existing wires made it converge more slowly than the
full route did:

.. list-table::
   :header-rows: 1

   * - pass
     - full route (run ``detector_lane_route_2``)
     - ECO, first attempt
     - ECO, second attempt
   * - 0
     - 17,498
     - 28,240
     - 33,507
   * - 1
     - 3,526
     - 5,463
     - 10,765

The first attempt stopped in pass 2 on a pin of a cell that the repairs had
not touched::

  [ERROR DRT-1231] Pin u_q_setup.g_low_step\[8\]_reg/D does not have access point

The stage destroyed that net's wires and routed again from pass 0. The second
attempt was stopped by hand in pass 2, 2 h 40 min into the stage at about
23.5 GB, because it was converging more slowly than the first and each further
DRT-1231 would start the route over. The top's ECO stopped the same way on an
untouched scan-enable pin (run ``pregel_demod_eco_1``).

Pin access is computed with the wires in place, and a pin hemmed in by them
gets no access point, so the error shows only when its net is ripped up in a
later pass. The top's ECO now removes every signal net's wires before its
detailed route, as the full route starts, and the partition ECO can do the
same through ``eco_route_clean`` in a level's hook. The lane's final database
of this session was written from the filled database without the ECO's
repairs (record ``detector_lane_final_noeco``), so its hold misses at FF
stand.
