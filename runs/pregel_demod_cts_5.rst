Top clock tree with repeated leaf wires
=======================================

Run ``pregel_demod_route_7`` left 76 clock pins of port and channel registers
above the 320 ps slew limit, with their leaf buffers up to 230 um away in the
spine, and 85 ``SE`` pins above it as well. Two changes address these causes:

- ``repair_clock_nets`` right after the tree builder, ahead of the pads, which
  puts repeaters on the tree's long wires.
- The partitions' fanout limit of 24 in the top's placement repair, so that
  ``scan_en`` gets a tree of its own instead of a string of buffers.

Both were judged after the tree, on placement parasitics at SS, against run
``pregel_demod_cts_4`` (the tree of the routed run). Run A has both changes
and was placed again. Run B has the repeaters alone, on the placement of run
``pregel_demod_cts_4``. Neither was routed. The builder found and repaired::

  [INFO RSZ-0047] Found 36 long wires.
  [INFO RSZ-0048] Inserted 41 buffers in 36 nets.

.. list-table::
   :header-rows: 1

   * - figure at SS (estimates)
     - ``pregel_demod_cts_4``
     - A: repeaters and fanout limit
     - B: repeaters
   * - placed WNS, TNS (ideal clocks)
     - -16.5, -167.9 ps
     - -24.8, -903.0 ps
     - -16.5, -167.9 ps
   * - subtrees before pads (registers, SRAMs, packet gate, factor gate)
     - 314.9, 421.5, 451.1, 307.8 ps
     - 314.8, 330.7, 445.8, 217.7 ps
     - 314.8, 330.7, 446.2, 217.6 ps
   * - packet gate's sinks, west / east edge, mean
     - 533.1 / 509.2 ps
     - 480.4 / 507.0 ps
     - 478.2 / 504.7 ps
   * - latest sink below the tap
     - 597.0 ps
     - 520.6 ps
     - 518.4 ps
   * - clock pins above 320 ps slew
     - 117
     - 0
     - 0
   * - WNS, TNS, hold after the tree and repair
     - -93.6, -9,036.9, -142.9 ps
     - -124.6, -4,849.0, -53.0 ps
     - -88.2, -9,756.2, -48.9 ps

The repeaters take the long leaf wires out of the edge registers' clocks and
the SRAM and factor subtrees' roots, so the hold that the repair after the
tree cannot reach falls from -142.9 to -53.0 ps. The packet gate's mean, which
sets the level of the pads, hardly moves, because its edge sinks are few
beside its 3,138 inside. The worst setup path is still ``llr_ready`` into the
output stage, behind its hold buffers. The fanout limit made the placement worse (TNS -903.0 against -167.9 ps)
and changed nothing that the tree stage can show, since the ``SE`` pins break
the slew limit only on extracted wires. We kept the repeaters in the tree
stage (``cts.tcl``) and left the fanout limit out. The ``SE`` slew stays open.

Global route of run B
---------------------

Run B's tree went on through the global route and its repair
(``pregel_demod_groute_4``, 27 minutes, no overflow). The hold repair now
ends clean, where run ``pregel_demod_groute_3`` left -98.8 ps::

  [INFO RSZ-0032] Inserted 1102 hold buffers.
      final |       0 |    1102 |            0 |    +0.1% |  10.020 |   0.000 | u_merger.g_lane[1].u_fifo.beats[9]$_DFFE_PP_/SI

Setup in the flow's own mode ends at -159.2 ps (TNS -70.9 ns, 1,411
endpoints), all of it from ``scan_en``, which the flow leaves free and times
at the core period into every ``SE`` pin and into the clock gates' test
enables. The repeaters bring the edge registers' clocks earlier, so these
paths lose the margin that they had. In sign-off's functional mode
(``scan_en`` and ``test_mode`` at 0), read in a session of its own on the same
database with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - ``pregel_demod_groute_3``
     - ``pregel_demod_groute_4`` (run B)
   * - setup WNS at SS
     - -227.6 ps (``llr_ready``)
     - -106.7 ps (``u_dispatch.read_pointer[8]``, ``u_lane0/fac_data[86]``)
   * - setup TNS at SS
     - -16.6 ns
     - -23.4 ns
   * - hold at SS, FF
     - -98.8 ps (flow's mode)
     - +33.1, -20.1 ps

``llr_ready`` is no longer among the worst paths. The repair spends itself on
the ``scan_en`` paths, which have no meaning in functional operation, so the
next step is a bound of their own in the flow's SDC, at the shift period, to
let the repair reach the functional paths. It was not made here.

Not run: the detailed route, extraction and tap report after routing with
these changes. The figures are estimates on interim views of both
partitions.
