Own sign-off scripts on doctored inputs
=======================================

Each own script was run once on an input made wrong on purpose, from the
placed data of run ``own_checks_placed``. The copies were made in
``build/own/bad`` and are not kept.

Scan shift
----------

Two copies of the QR engine's placed netlist were made by ``sed`` on the
instance ``beat_data[100]_reg``, 1,901 flops down chain 1. In the first its
``SI`` was tied low, which cuts the chain. The trace stops, and nothing is
simulated, exit status 1::

   chain 1 forks or ends after 1901 flops (0 scan inputs, 0 ports reached)
   2038 scan flops on no chain
   FAIL scan shift: 2 faults in the trace, no simulation

In the second its ``SE`` was tied low, which the trace does not see, since
the chain is still wired. The flop then takes its functional input while the
others shift, and the simulation fails the chain, exit status 1::

   PASS chain 0: 2038 flops, 200 bits out as shifted in
   FAIL chain 1: 103 of 200 bits wrong, 0 unknown, first at cycle 2039; the output matches no shift, traced length 2038
   FAIL scan shift: 3 of 4 chains shift 2238 cycles with scan_en high, 8152 of 8152 scan flops traced

On the placed top, whose own chains are not stitched, the trace fails before
any simulation (run ``own_checks_placed``).

Flat timing and clock skew
--------------------------

Both fail on the placed data, the first on its negative slack and the second
because no tree is built (run ``own_checks_placed``). With a lane netlist or
the QR engine's parasitics missing, each stops with exit status 1::

   FAIL flat timing: missing build/own/bad/none.v
   FAIL flat timing: missing build/own/bad/none.spef

Hold buffers
------------

A copy of the QR engine's placed database was repaired with ``repair_timing
-hold -hold_margin 150 -max_buffer_percent 60``, a margin far beyond the
design's. The resizer reported 6 buffers, but the copy holds 13,775 new
``holdN`` instances, all found by the script, exit status 1::

   [INFO RSZ-0032] Inserted 6 hold buffers.
   FAIL hold buffers qr_engine: 16.50% of 8520.6 um2 cell area (13775 buffers, 1405.7 um2), limit 10%

The placed databases, which have no hold repair, fail too::

   no holdN instance in any level: no hold repair yet
   FAIL hold buffers of the design: 0.00% of 79269.3 um2, 0.00% on SRAM inputs, limit 10%

The line for SRAM inputs was not exercised: the QR engine has no SRAM, and no
lane database has hold repair.

SLVT share
----------

A copy of the QR engine's placed database with every third logic cell moved
to its SLVT master (``swapMaster``), exit status 1::

   FAIL SLVT share qr_engine: 38.3% (18002 of 46962 cells), limit 25%

Power
-----

The workload's activity was given for both runs, so that the idle run is a
full load, exit status 1::

   registers and clock alone: 37.875 mW idle against 37.875 mW, 100.0%
   FAIL idle power: 504.46 mW idle against 504.46 mW at full load, 100.0%, limit 15%

The idle run's activity read one level too high in its hierarchy (scope
``power_tb.bench``), so that no register name matches, exit status 1::

   FAIL activity: only 0 of 74886 registers found in the RTL activity

A bench run that does not end in ``BENCH PASS`` also stops the target before
the timer runs.

A copy of the idle run's activity file in which one bus bit is written in the
escaped form that the generator used before run ``signoff_clean_build_1``
(``rx_data\[4\]``), exit status 1::

   FAIL power: input port rx_data\[4\] not in the netlist

Before that run the timer only warned (Warning 366) on each such name and
left the port's activity at its default: 324 bus bits a run, the data,
channel-estimate, APB and scan-input buses of the top.

Utilization and channels
------------------------

A copy of the placed top with ``u_lane0`` moved 4 um west, which widens its
channel to the symbol buffer, exit status 1::

   FAIL top channels: u_buffer.u_ram_b0_s0.u_ram west to u_lane0: 15.91 um, u_lane0 east to u_buffer.u_ram_b0_s0.u_ram: 15.91 um

The floorplan check of the partitions was seen to fail in run
``check_floorplan_bad_input``.

Coverage
--------

A copy of the QR engine's coverage report with its branch figure set to
80.4%, and one without figures, exit status 1 each::

   FAIL coverage qr_engine: lines 99.5%, branches 80.4%, target 90% each
   FAIL coverage qr_engine: no coverage figures in build/own/bad/coverage/report.json ('coverage')

With the default inputs, the final files, every target fails on its first
missing file.

IR drop of the top
------------------

``scripts/top_ir.tcl`` on the final top of run ``pregel_demod_final_6`` with a
copy of the contact points cut after 17 points and one point missing its
comma, exit status 1::

   qr_engine: 27.8 mW an instance
   detector_lane: 62.4 mW an instance
   FAIL ir: unparsed line in /tmp/irbad/bad.toml:   ["M7", 2.672 21.600],

``make own-ir`` with a blank line added to the committed contact points, and
with no workload activity, exit status 2 each::

   FAIL ir: signoff/pregel_demod.sources.toml differs from the top's straps
   FAIL ir: no workload activity, run own-power first
