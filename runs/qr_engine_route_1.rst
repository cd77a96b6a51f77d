QR engine: clock tree, route and first sign-off run
===================================================

The placed QR engine of run ``qr_engine_place_5`` (RTL 4b5f75e, -177.2 ps at
SS) went through the new back-end stages with ``make -f mk/flow.mk
qr_engine-views``: clock tree (``5_1_cts``), global route (``5_2_groute``),
detailed route (``5_3_route``), fill, ECO, final database, GDS and views. Four
threads, SS and FF loaded as one scene each from the tree on. Then
``signoff run signoff/qr_engine.toml --record`` ran in full on the final
database and GDS.

Clock tree
----------

The tree builder made five levels of LVT buffers (475 in all) over the 8,152
flops. With the clock wires estimated on M5 it came to 175 ps, short of the
common target of 300 ps at SS, and the stage added delay buffers at the root::

   tree built: mean 175.0 ps, sinks 159.9 to 187.9 ps at SS
   delay buffer 1: mean 220.9 ps, step 45.9 ps
   ...
   delay buffer 4: mean 293.7 ps, step 24.3 ps

The tree builder first stopped with ``CTS-0118`` (no master for the SLVT
inverter that it picks as a dummy load), so dummy loads are left out. After
the SDC was read again with the tree built, bounded setup repair took the
engine from -201.9 to -153.4 ps, and hold repair at SS and FF with a 10 ps
margin inserted 1,503 buffers (``RSZ-0032``). Global routing had no overflow
and no antenna violation. Hold repair on its wires added 223 buffers, and its
estimate read -192.9 ps.

Detailed route
--------------

The router ended with no marker after 36 minutes, 11,236 markers after the
first pass::

   [INFO DRT-0199]   Number of violations = 11236.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:07:49, elapsed time = 00:33:33, memory = 13074.95 (MB)

The first attempt was lost after the router had finished, because the stage
summed wire lengths (``expected integer but got "_p_uint64_t"``) before it
wrote the database. The stage now writes the database right after the router
and leaves wire lengths to sign-off. The fill stage then stopped with
``DPL-0050`` (no filler for RVT rows) and now lists the fillers of every
flavour.

Final database
--------------

Extracted with the kit's rules, one SPEF read for each corner:

================================= ===================== =====================
figure                            flow (``6_final``)    sign-off
================================= ===================== =====================
setup at SS                       -163.7 ps, TNS -41.9  -163.71 ps, 430 of
                                  ns                    16,300 endpoints
hold at SS, FF                    +5.9, +6.1 ps         +9.2, +6.4 ps (TT
                                                        +10.3)
insertion at SS (mean, range)     274.5, 259.5 to 289.0 268.9 (mean)
                                  ps
insertion at FF                   159.1 ps              164.2 ps
skew at SS                        29.4 ps               27.0 ps
router markers, DRC               0                     0 (11,577 stock
                                                        markers)
cells, cell area                  49,235, 7,405 um2     49,235, 7,405 um2
utilization                       60.2%                 60.2%
hold buffers                      1,726, 1.7% of area
SLVT                              12.4% of cells
power, IR drop                                          28.6 mW, 0.33%
================================= ===================== =====================

The flow measures insertion without derates from the first pin on the clock
port's net, and sign-off from its own reference, so the two differ by a few
ps. The setup slack agrees to 0.01 ps.

Insertion below the target
--------------------------

The extracted insertion is 274.5 ps at SS, and 4,349 of the 8,152 sinks lie
more than 25 ps below the 300 ps target. The root chain was sized on the M5
estimate of the clock wires (293.7 ps), which reads 20 ps more than the
extracted wires. One more delay buffer at the root, added by the ECO stage on
the routed database, brought the mean to 298.7 ps. The ECO's detailed route
then stopped 25 minutes in::

   [ERROR DRT-1231] Pin u_first.u_qq.g_slice\[1\].partial\[9\]_reg/SI does not have access point

on a net that the ECO had not touched. There was no time for the known
workaround (destroy that net's wires too and route again), so the ECO's
insertion trim was taken out again and the final database is the one above.
The shortfall stays open, and the tree stage should aim at the extracted
figure instead of the estimate.

Sign-off
--------

The run ended ``SIGNOFF FAIL``. Apart from the pending rows that the run now
answers (coverage, equiv, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical,
record), which were removed, these stay open:

- ``slack``: setup at SS -163.71 ps, the RTL's multiplier stages. Hold, TT and
  FF setup and both shift figures pass.
- ``gatesim``: every run fails alike on the synthesized and the final netlist,
  at cycle 2 from a random start and with soft-bit beats after the idle run's
  reset, so it is not a layout matter.
- ``rtl``: 727 registers' next states differ from the RTL, with registers
  merged or left unnamed by synthesis. ``equiv`` between the synthesized and
  the final netlist passes.
- ``structure``: ``test_mode`` has no load in the engine.
- ``size``: 43,482 logic cells against 42,000, unchanged.

Not run: the views were written but not read back by the top, and no flat
timing across the levels was run.
