Idle and full-load power by level
=================================

``make own-power OWN_THREADS=2`` ran on the final netlists and SPEF of runs
``pregel_demod_final_6``, ``detector_lane_eco_6`` and ``qr_engine_final_2``,
as rebuilt in run ``signoff_clean_build_1``. The testbench's sustained
workload (40,047 cycles) gives the full load and its idle run (4,323 cycles,
clocks running, no packet) the idle figure. Each run's register activity is
set on the assembled netlist by ``scripts/saif_activity.py`` (53,554 of
55,164 registers, 334 of 334 input ports), and OpenSTA propagates it through
the logic and reports power at TT (0.7 V) with propagated clocks. The
target took 5 min 50 s, with the bench rebuilt by Verilator.

``scripts/power.tcl`` now also reports each partition instance and the top's
own logic. A partition's standard cells are the instance's power less its
SRAMs', and the top's logic is what remains of the design's standard-cell
total. SRAM power is given twice: at the specification's figures (1.8 mW per
``fakeram_256x128``, 2.4 mW per ``fakeram7_2048x39``), and from the kit's
typical-only SRAM models with the run's activity. Both are estimates. The
currents take the stated SRAM figures, at 0.7 V. The block has one supply,
so the same current returns on VSS.

The run's lines::

   workload standard cells  284.836 mW: sequential 67.273, combinational 171.362, clock 46.211; 53896 pins set, 987537 propagated
   idle     standard cells    5.117 mW: sequential 1.891, combinational 0.516, clock 2.730; 53896 pins set, 987537 propagated
   level       cells full   cells idle  idle %  SRAM stated    SRAM full    SRAM idle    full mA    idle mA
   u_lane0      51.282 mW     0.340 mW    0.7%      14.4 mW    23.683 mW     1.428 mW       93.8       21.1
   u_lane1      51.315 mW     0.340 mW    0.7%      14.4 mW    23.686 mW     1.428 mW       93.9       21.1
   u_lane2      51.278 mW     0.340 mW    0.7%      14.4 mW    23.688 mW     1.428 mW       93.8       21.1
   u_lane3      51.387 mW     0.340 mW    0.7%      14.4 mW    23.690 mW     1.428 mW       94.0       21.1
   u_qr         60.653 mW     0.587 mW    1.0%       0.0 mW     0.000 mW     0.000 mW       86.6        0.8
   top          18.920 mW     3.171 mW   16.8%      14.4 mW    17.965 mW    17.925 mW       47.6       25.1
   design      284.836 mW     5.117 mW    1.8%      72.0 mW   112.712 mW    23.637 mW      509.8      110.2
   registers and clock alone: 4.620 mW idle against 113.484 mW, 4.1%
   PASS idle power: 5.12 mW idle against 284.84 mW at full load, 1.8%, limit 15%

Summary at TT (mW, and mA at 0.7 V with the stated SRAM figures):

=================== ========== ========== ========= ========== ========== ==========
level               cells,     cells,     idle      SRAMs,     full load  idle
                    full load  idle       share     stated     current    current
=================== ========== ========== ========= ========== ========== ==========
detector lane, one  51.3       0.34       0.7%      14.4       93.9 mA    21.1 mA
QR engine           60.7       0.59       1.0%      none       86.6 mA    0.8 mA
top logic           18.9       3.17       16.8%     14.4       47.6 mA    25.1 mA
whole design        284.8      5.12       1.8%      72.0       509.8 mA   110.2 mA
=================== ========== ========== ========= ========== ========== ==========

The idle limit applies to the design's standard cells: 5.12 mW against
284.84 mW, 1.8% against 15%, the same as in run ``signoff_clean_build_1``.
The top's own logic keeps 16.8% of its full load when idle, because the
H-tree, the tap gates and the top's ungated branches run with the clock. It is 3.2 mW, and the partitions' gated trees bring the
design far under the limit.

The typical SRAM models give 112.7 mW at full load and 23.6 mW idle against
the stated 72.0 mW. With them the design draws 567.9 mA at full load and
41.1 mA idle. The symbol buffer's models draw 17.9 mW idle, as at full load,
since their clock keeps running.

The QR engine's 60.7 mW at full load is more than twice the 27.8 mW that the
top's sign-off IR check gave it from the QR engine's own sign-off run (run
``pregel_demod_final_6``). Each lane draws 65.7 mW here against 62.4 mW
there. Combinational activity is propagated by probability, which the script
notes overstates the full load, so these are upper figures.

Failure on a bad input
----------------------

``make own-power OWN_QR_NETLIST=build/handoff/bad/none.v`` stops before any
simulation with ``FAIL power: missing build/handoff/bad/none.v``, exit
status 2. The first run of the extended script stopped with ``Error:
power.tcl, 86 key "u_lane0/g_column[0].u_column.g_bank[0].u_sram.u_ram" not
known in dictionary``, because the instance report escapes the brackets of
generated names. The names are now read without the escapes.

What was not run
----------------

No gate-level simulation gave the activity, as in the earlier runs. Power was
reported at TT only. The idle run is the bench's 4,323-cycle idle test,
reset and setup included.
