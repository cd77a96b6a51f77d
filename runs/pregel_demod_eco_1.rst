Top ECO on the filled database
==============================

The top's ECO stage now sits between fill and the final stage, as in the
partitions: route, fill (``6_1_fill``), ECO (``6_2_eco``), final
(``6_final``). The final stage writes the DEF, netlist and SPEF of the ECO's
database, so the GDS and sign-off take its edits. The ECO extracts the filled
database in a session of its own, repairs setup at SS and hold at SS and FF in
the functional mode on that SPEF, legalizes only new and resized cells, routes
the touched nets again (incremental global route with at most 10 extra
iterations, then the detailed router), refills and fails on an unrouted net or
an antenna violation.

Run ``pregel_demod_eco_1`` ran both sessions of the stage directly, with the
environment of ``make top-eco``, on the filled database of run
``pregel_demod_close_route`` (lane placement views, QR engine final views),
on four threads. Every timing figure is an estimate, because the lane's views
come from its placement and the SRAMs have a typical view only.

Repairs
-------

The extraction took 16 s. The figures before the repair differ from those of
run ``pregel_demod_close_route`` at the QR engine's pins, because its final
views replaced the earlier ones after that run::

  [INFO RSZ-0094] Found 79 endpoints with setup violations.
     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -34.530 |   -35565.0 |     -262.8 |     79 |
      final |       0 |      83 |        0 |      0 |     1 |    +0.0% |    5.198 |   -35252.5 |        0.0 |      0 |
  [INFO RSZ-0051] Resized 83 instances: 14 up, 0 up match, 0 down, 69 VT
  [INFO RSZ-0043] Swapped pins on 1 instances.
  [INFO RSZ-0046] Found 506 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -29.352 | -3595.661 | u_merger.g_lane[2].u_fifo.beats[472]$_DFFE_PP_/D
      final |       0 |     530 |            0 |    +0.0% |   5.038 |   0.000 | u_order_queue.entries[43][3]$_DFFE_PP_/SI
  [INFO RSZ-0032] Inserted 530 hold buffers.

The setup repair's figures come from the repaired nets' estimates on the
extracted wires of the others, and the end TNS fell from -262.8 ps to 0.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - before, extracted
     - after the repair, estimate
   * - setup WNS at SS
     - -34.5 (``est_data[112]`` into the QR engine)
     - +5.2
   * - hold WNS at FF
     - -29.4 (lane 2 channel registers into the merger)
     - +5.0
   * - hold WNS at SS
     - +2.1
     -
   * - cells
     -
     - 83 resized (69 threshold swaps), 1 pin swap, 530 hold buffers

Legalization moved 629 cells by 891 um in all, at most 21.0 um, and HPWL
grew from 474,957.6 to 475,881.4 um. The incremental global route gave no
overflow and wrote no congestion report.

Detailed route
--------------

The router stopped in its third pass on a pin that the repairs had not
touched::

  [INFO DRT-0199]   Number of violations = 3830.   (pass 0, 24 min 38 s)
  [INFO DRT-0199]   Number of violations = 478.    (pass 1, 26 min 03 s)
  [ERROR DRT-1231] Pin u_estimate.est_data\[32\]$_DFF_P_/SE does not have access point

The flop, its master and every cell within one row and 3 um of it are the
same as in the filled database, so the failure is the router's, as in run
``qr_engine_final_1``. The stage took the wires off that pin's net and routed
again. Its second attempt reached 4,201 markers after pass 0 and 2,408 at 60%
of pass 1, when the session was ended from outside by SIGTERM (exit 143),
1 h 42 min after it started. The router's peak was 11.5 GB. No ECO database
was written, so there are no extracted figures after the ECO, no router
marker count and no antenna check.

The router's passes cover the whole die, although only the touched nets lost
their wires. Pass 0 took 24 min 38 s against 26 min 18 s in the full route
(wire length 502,243 against 501,494 um), so each attempt of the ECO route
costs about as much as the full route, and a DRT-1231 retry doubles it.

Other runs
----------

- ``make top-final`` was run on a scratch copy of the routed database with
  ``top-detail-route`` marked as done (run ``pregel_demod_eco_make``, two
  threads). The fill stage ran in 22 s and was stamped, both ECO sessions
  started from the recipe, and the repair was the same (83 resized, 1 pin
  swap, 530 hold buffers). It was stopped by hand in the router's pin access.
- The repair session without the filled database's SPEF stopped as it must,
  without writing a database (run ``pregel_demod_eco_nospef``)::

    Error: eco.tcl, 41 no parasitics of the filled database: build/diag_nospef/6_1_fill.spef

Not run
-------

The final stage on an ECO database, the tap report, the GDS and sign-off. The
no-op branch (setup and hold met, database copied unchanged) was not reached,
because no database that meets timing exists yet. Open:

- DRT-1231 on cells that the ECO did not touch. Each retry costs a full route
  on the top.
- The setup repair's estimates of the 530 new nets are not yet confirmed by
  extraction.
