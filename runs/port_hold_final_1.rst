Hold across the partition boundaries with the taps moved
========================================================

``make handoff-port-hold`` ran ``scripts/port_hold.tcl`` in the flat design of
``scripts/flat_design.tcl`` (every level's netlist, the top's SPEF and each
partition's SPEF read per instance) at SS and FF, one OpenSTA session a
corner on 2 threads, 5 min 20 s for both. The data are the final netlists and
SPEF of runs ``pregel_demod_final_6``, ``detector_lane_eco_6`` and
``qr_engine_final_2``, as rebuilt in run ``signoff_clean_build_1``. Clocks are
propagated, with the top's SDC and the functional sign-off case analysis, so
5% OCV (derates 0.95 and 1.05) and 8 ps of hold uncertainty apply.

The script takes the worst path into every endpoint through any partition pin
but the clock, and names each path by the partition port that it crosses.
1,663 paths run between a top register and a partition register at each
corner. 40 more run from a ``scan_in`` pin or to a ``scan_out`` pin, with no
top register, and are left out.

Tap moves
---------

Each partition's tap gate (``u_tap_lane0.u_icg`` and so on) gets an assigned
delay on its ``CLK`` to ``GCLK`` arcs, its own delay plus the move, with
``set_assigned_delay``. Every sink below the tap moves by the same amount and
no slew changes. ``set_clock_latency`` was not used, because the timer applies
a pin's network latency only to ideal clocks, and source latency only at a
clock's source. The timer derates the assigned delay like any other, so a
20 ps move reaches the checks as 19 ps early and 21 ps late. The script
measures that on one sink of each partition and stops if it is off by more
than 0.5 ps::

   taps moved by -20 ps, sinks early / late: u_lane0 -19.0 / -21.0, ... u_qr -19.0 / -21.0
   taps moved by +20 ps, sinks early / late: u_lane0 +19.0 / +21.0, ... u_qr +19.0 / +21.0

All five partition taps move together. No path runs between two partitions,
so each partition's figures are those of its own tap moving alone.

Results
-------

Worst slack (ps) per partition and interface, with every partition's tap
moved by -20, 0 and +20 ps. "in" runs from a top channel register to a
partition port register, "out" from a partition output register to a top
register.

======== ==== ================ ========= ========= ========= ========= ========= =========
                               hold at SS                    hold at FF
------------------------------ ----------------------------- -----------------------------
part     dir  interface        -20       built     +20       -20       built     +20
======== ==== ================ ========= ========= ========= ========= ========= =========
u_lane0  in   factor           332.4     311.4     290.4     151.3     130.3     109.3
u_lane0  in   vector           233.6     212.6     191.6     80.7      59.7      38.7
u_lane0  in   soft-bit credit  381.9     360.9     339.9     158.9     137.9     116.9
u_lane0  out  factor ack       105.8     124.8     143.8     48.2      67.2      86.2
u_lane0  out  vector credit    187.5     206.5     225.5     111.0     130.0     149.0
u_lane0  out  soft bits        23.6      42.6      61.6      4.4       23.4      42.4
u_lane1  in   factor           348.0     327.0     306.0     159.4     138.4     117.4
u_lane1  in   vector           235.3     214.3     193.3     81.2      60.2      39.2
u_lane1  in   soft-bit credit  425.8     404.8     383.8     162.3     141.3     120.3
u_lane1  out  factor ack       105.1     124.1     143.1     50.1      69.1      88.1
u_lane1  out  vector credit    142.2     161.2     180.2     75.1      94.1      113.1
u_lane1  out  soft bits        21.2      40.2      59.2      0.8       19.8      38.8
u_lane2  in   factor           391.4     370.4     349.4     197.8     176.8     155.8
u_lane2  in   vector           318.3     297.3     276.3     138.0     117.0     96.0
u_lane2  in   soft-bit credit  418.1     397.1     376.1     173.6     152.6     131.6
u_lane2  out  factor ack       240.8     259.8     278.8     150.5     169.5     188.5
u_lane2  out  vector credit    253.8     272.8     291.8     159.2     178.2     197.2
u_lane2  out  soft bits        13.3      32.3      51.3      7.3       26.3      45.3
u_lane3  in   factor           308.9     287.9     266.9     131.2     110.2     89.2
u_lane3  in   vector           335.2     314.2     293.2     151.2     130.2     109.2
u_lane3  in   soft-bit credit  341.1     320.1     299.1     127.4     106.4     85.4
u_lane3  out  factor ack       205.1     224.1     243.1     126.8     145.8     164.8
u_lane3  out  vector credit    227.2     246.2     265.2     140.0     159.0     178.0
u_lane3  out  soft bits        21.7      40.7      59.7      9.1       28.1      47.1
u_qr     in   estimates        198.1     177.1     156.1     83.4      62.4      41.4
u_qr     out  estimate credit  105.4     124.4     143.4     43.7      62.7      81.7
u_qr     out  factor           -3.4      15.6      34.6      -12.8     6.2       25.2
======== ==== ================ ========= ========= ========= ========= ========= =========

The reset input of every partition (``rst_n`` from ``u_core_reset``) holds
at least 109.3 ps at FF at every move. Setup at SS, where the boundary
crosses between levels:

======== ==== ================ ========= ========= =========
part     dir  interface        -20       built     +20
======== ==== ================ ========= ========= =========
u_lane0  in   factor           106.5     125.5     144.5
u_lane0  in   vector           172.7     191.7     210.7
u_lane1  in   factor           201.5     220.5     239.5
u_lane1  in   vector           154.7     173.7     192.7
u_lane2  in   factor           127.4     146.4     165.4
u_lane2  in   vector           -34.1     -15.1     3.9
u_lane3  in   factor           205.0     224.0     243.0
u_lane3  in   vector           -15.5     3.5       22.5
u_qr     in   estimates        224.9     243.9     262.9
every    in   credit, reset    101.8 or more at every move
every    out  every            294.0 or more at every move
======== ==== ================ ========= ========= =========

The as-built figures agree with the flat run of ``own_checks_final_2``: hold
from the QR engine to the top +15.6 ps at SS and +6.2 ps at FF, and setup
-15.1 ps from the top into lane 2 at SS.

Cost of a tap move
------------------

Every row moves at one rate, set by the derate on the moved delay. A
partition's tap that arrives 1 ps later costs 1.05 ps of hold on the paths
into the partition and gives 0.95 ps on the paths out of it. A tap that
arrives 1 ps earlier costs 0.95 ps of hold on the paths out and gives 1.05 ps
on the paths in. Setup moves the other way at the same rates.

The paths in keep at least 38.7 ps of hold at FF with every tap 20 ps late,
so the spine's side of the boundary tolerates any move in the window. The
paths out are the tight ones, and the margin is set by how early a partition's
tap may arrive:

- QR engine to the top's factor bus (``u_qr/fq_data[91]_reg`` to
  ``u_channel_bus.fac_data[91]``): +6.2 ps at FF, so the QR engine's tap may
  come at most 6.5 ps earlier than built. At 20 ps earlier, 123 ``fq_data``
  paths fail hold at FF (worst -12.8 ps) and 7 at SS (-3.4 ps).
- Lanes' soft bits to the top's return registers
  (``u_lane1/out_data_n[35]_reg`` to ``u_channel_lane1.return_data[35]``):
  +19.8 ps at FF, 20.8 ps of earlier tap, so 20 ps earlier leaves +0.8 ps.

The taps may spread by 20 ps, and the QR engine's tap is 0.6 ps after the
top's at SS (run ``taps_final_1``). A tree change that brings the QR engine's
tap 6.5 ps or more earlier against the top's fails hold on the factor bus at
FF, unless the top's channel first adds delay on that bus.

Setup into lanes 2 and 3 on ``vec_data[29]`` from ``u_channel_bus`` is the
path that the flat run already lists (``flat_timing`` in
``signoff/pending``). It improves by 0.95 ps for every ps that the lane's tap
comes later, and a lane tap 20 ps earlier takes it to -34.1 ps.

The script fails at SS on that setup path (exit status 1, ``FAIL port hold at
SS: worst -15.1 ps as built, worst hold -3.4 ps with a tap moved by 20 ps``)
and passes at FF (``PASS port hold at FF: worst 6.2 ps as built, worst hold
-12.8 ps with a tap moved by 20 ps``). It fails only on the built taps, and
reports the moved ones.

Failure on bad inputs
---------------------

``make handoff-port-hold OWN_QR_NETLIST=build/handoff/bad/none.v`` stops each
session with ``FAIL port hold: missing build/handoff/bad/none.v``, exit
status 2 from make. The first version of the script counted the scan pins'
paths as an interface of their own; they are now left out and counted.

What was not run
----------------

Setup at FF was not checked here. The moves are the same for every partition
at once, and a move of the top's own tap was not run. The lanes' input hold
buffers of the lane's ECO (run ``detector_lane_eco_6``) are in these figures.
