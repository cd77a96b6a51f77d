Own sign-off scripts on the placed levels
=========================================

There is no routed database yet, so the own scripts were first run on the
placed databases of all three levels with ``make own-checks OWN_STAGE=placed``
(each target alone while they were written). The partitions came from
``make -f mk/flow.mk qr_engine-place detector_lane-place`` and their views,
the top from ``make -f mk/flow_top.mk top-place`` on those views. The netlists
and the placement-estimated parasitics were written by ``make
own-placed-inputs``. Clocks are ideal in timing and power, since no tree is
built, and every figure below is an estimate. The SRAMs have typical views
only.

The lane's view from its own flow is 270.4 x 203.0 um, twice the planned
outline, because the lane holds 2.7 times its planned cells. The top floorplan
grew around it to a die of 736.7 x 426.1 um, so the top figures here differ
from run ``pregel_demod_place``, which used interim views of the planned
outlines.

Results
-------

.. list-table::
   :header-rows: 1

   * - script
     - result
     - verdict
   * - scan shift, lane
     - 4 chains of 3,835 flops, 15,340 of 15,340 traced, 4,035 cycles shifted
       in Icarus (25 min)
     - PASS
   * - scan shift, QR engine
     - 4 chains of 2,038 flops, 8,152 of 8,152 traced, 2,238 cycles (4 min)
     - PASS
   * - scan shift, assembled top
     - the 20 partition chains trace to the top's ports, the top's own 4
       chains do not exist and its 5,377 flops have no scan
     - FAIL
   * - flat setup at SS
     - WNS -1,287.4 ps (every lane), top -196.8 ps, QR engine -177.2 ps, TNS
       -22,980,063 ps
     - FAIL
   * - flat hold at SS and FF
     - -20.2 ps and -16.1 ps, 238 top endpoints (``rx_data`` into the buffer's
       input register), partitions clean
     - FAIL
   * - clock skew and insertion
     - no tree: insertion 23,978 ps at SS, 15,581 ps at TT, 11,401 ps at FF
     - FAIL
   * - hold buffers
     - no ``holdN`` instance at any level
     - FAIL
   * - SLVT share
     - top 5.1%, lane 0.0%, QR engine 7.5%, design 0.8%
     - PASS
   * - idle power at TT
     - 3.945 mW idle against 504.465 mW, 0.8%; registers and clock alone
       3.592 against 37.875 mW, 9.5%; SRAMs 72.0 mW apart
     - PASS
   * - utilization and channels
     - lane 53.8%, QR engine 57.9%, top 82.2% with no target; widest top
       channel 11.91 um
     - PASS
   * - coverage
     - lines and branches: lane 100% and 99.6%, QR engine 99.5% and 99.1%,
       top 99.9% and 99.5%
     - PASS

Scan shift
----------

The first trace of the QR engine stopped on three of its four chains::

   chain 1 forks or ends after 330 flops (1 scan inputs, 1 ports reached)

A flop whose output also drives a functional output port was read as the
chain's end. Only ``scan_out`` ports end a chain now. The first bench was
built with Verilator, whose build of the kit's flop primitives let the second
of two chained flops take the value that the first captured on the same edge,
so data could pass more than one flop in a cycle. Icarus gives the right shift,
and the scan target uses it. It takes 25 minutes for the lane, so the
assembled top is simulated only once its trace is whole.

The placed top has no scan yet. ``flow/pregel_demod/place.tcl`` swaps and
stitches nothing, so ``scan_in[20]`` to ``scan_in[23]`` drive nothing::

   traced 69512 of 69512 scan flops on 20 of 24 chains
     chain 20 forks or ends after 0 flops (0 scan inputs, 0 ports reached)
     5377 flops without scan
   FAIL scan shift: 5 faults in the trace, no simulation

To try the bench at the top, the assembled netlist was also simulated with
``--simulate-traced``, which shifts the traced chains despite the faults. All
20 partition chains passed through the top's ports in 4,035 cycles, which
took Icarus 111 minutes at about 570,000 cells::

   PASS chain 0: 3835 flops, 200 bits out as shifted in
   PASS chain 19: 2038 flops, 1997 bits out as shifted in
   FAIL chain 20: not traced
   FAIL scan shift: 20 of 24 chains shift 4035 cycles with scan_en high, 69512 of 69512 scan flops traced

Flat timing and clock tree
--------------------------

The worst setup path is the lane's column phase decode of run
``detector_lane_place_2``, the same in every copy::

   -1287.4 ps  u_lane0/g_column[0].u_column.phase[2]_reg/QN -> u_lane0/g_column[3].u_column.low_b[15]_reg/D

The paths between levels, which carry the partition budgets, have slack in
both directions with ideal clocks. A second version of the script sorts each
endpoint's worst path by the levels of its start and end:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - top into the lanes
     - 469.2 or more
     - 70.6 or more
     - 27.6 or more
   * - top into the QR engine
     - 404.4
     - 66.8
     - 25.2
   * - lanes out to the top
     - 62.6 or more
     - 66.7 or more
     - 30.1 or more
   * - QR engine out to the top
     - 190.3
     - 100.5
     - 45.0

The clock figures only show that no tree is built. Each tap gate drives its
whole partition. The lane sinks all read their tap's arrival, with no wire
delay below it, although the lane's parasitics hold 2,787 fF on its ``clk``
net. The timer takes a net's parasitics from the level of its driver, so on
every partition port net the wire inside the partition is lost and only its
pin loads count. With a tree, that is the short wire from each port to its
first cell (the port registers stand within 15 um of their pins, and the
clock pin feeds a root buffer), but flat timing and insertion are short by
that much until the parasitics are merged across the boundary.

Power
-----

A gate-level run of the whole top was not made. The RTL runs ``workload``
(37,568 ns) and ``idle`` (4,068 ns) of the bench wrote SAIF from Verilator.
71,957 of the 74,886 registers of the assembled netlist were found by name
and set on their outputs, with the tap gates' clocks and all 336 inputs. That
is 72,299 pins set directly, and the timer propagated the other 1,997,176.
Its propagation counts every input transition through an XOR tree, so the
combinational 466.6 mW of the full load is high and the 0.8% share low. The
registers and the clock, set from the run, give 9.5%, which the script also
holds to the limit.

Not checked
-----------

- Hold buffers on SRAM inputs: no database has hold repair yet.
- Every script on final databases, which do not exist. With the default
  inputs each target fails on its first missing file.
