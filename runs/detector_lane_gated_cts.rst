Detector lane: clock tree with gated branches
=============================================

The lane's first clock tree (``make -f mk/flow.mk detector_lane-cts``) is
built on the gated netlist of run ``detector_lane_place_18``: 94 clock gates
with 7,393 registers behind them, 741 free registers and eight SRAMs. Three
runs were needed.

First run
---------

The tree builder, with ``-balance_levels``, balanced the gated branches only
coarsely. Hold repair then stopped at its buffer cap::

   [INFO RSZ-0046] Found 5301 endpoints with hold violations.
       final |       0 |   10362 |            0 |    +4.0% | -41.030 | -11224.540 | g_column[1].u_column.sample_phase[5]_reg/SI
   [ERROR RSZ-0060] Max buffer count reached.

Two causes showed in the tree as built, at SS without derates:

- The SRAM clock pins had been hung on the nearest leaf of the register
  tree. With most registers gated, the nearest free leaves lay in the east
  area, and the SRAMs were clocked at 433 to 711 ps against 276 to 400 ps for
  the registers. At FF an SRAM took its clock 150 ps after its own write
  registers, which left 133 ps of hold to repair on each of its inputs.
- Scan links and register pairs between gated branches saw up to 115 ps of
  skew, for example ``u_i_setup.d_distance[3]`` (clock at 284.6 ps) into
  ``u_i_selector.staged_high_step[33]/SI`` (399.0 ps), -66.7 ps of hold.
  Before the repair 1,307 ``SI`` and 849 ``D`` pins were within 10 ps of a
  hold miss.

Fixes
-----

- Each SRAM clock pin now gets a buffer of its own, on the clock input net
  of the nearest tap, a clock gate or a free leaf. Placed at the pin, these
  buffers were legalized after hold repair, up to 90 um away for the north
  row, whose clock pins lie at the core's north edge, and hold at FF read
  -66.6 ps (run ``detector_lane_gated_cts_2``). They are now placed at the tap.
- After the tree, every gate whose registers are clocked early on average
  gets a ``BUFx4`` ahead of its clock pin, one a round, until its mean lies
  within half a buffer (25.5 ps) of the latest mean, 378.5 ps with derates::

     gate delay round 0: target 378.5 ps, step 20.0 ps, 82 buffers
     gate delay round 1: target 378.5 ps, step 25.7 ps, 49 buffers
     gate delay round 2: target 378.5 ps, step 25.5 ps, 16 buffers
     gate delay round 3: target 378.5 ps, step 25.5 ps, 0 buffers

  The gated registers then span 329 to 388 ps, against 297 to 382 ps
  before, and the free ones lie 23 ps earlier on the median.
- Both kinds of buffer are legalized before the clock is measured and
  repaired.

Results
-------

=========================== ================= ================= =================
figure                      cts_1             cts_2             cts_3
=========================== ================= ================= =================
commit                      176559d           uncommitted       8e7385e
setup WNS at SS             -248.7 ps         -203.0 ps         -217.8 ps
setup TNS                                     -151.4 ns         -166.6 ns
hold at SS / FF             stopped at -41.0  -10.0 / -66.6 ps  +17.1 / +9.6 ps
hold buffers                10,362 (cap)      7,468 (6.7%)      7,971 (7.2%)
sinks at SS                 249 to 416 ps     201 to 403 ps     204 to 364 ps
mean insertion at SS        290 ps            321 ps            320 ps
sinks outside 300 +- 25 ps                    2,965             2,757
SLVT share                                    9.9%              9.3%
stage time, peak memory     failed            16 min, 1.6 GB    14.5 min, 1.6 GB
=========================== ================= ================= =================

The hold buffers take 7.2% of the cell area, under the specification's 10%.
The worst setup path now ends on a clock gate, from the selectors' step
loop::

   Startpoint: u_q_selector.low_first[2]_reg
   Endpoint: _79709_ (rising clock gating-check end-point clocked by clk)
          -217.8   slack (VIOLATED)

Open
----

- The clocking section's window of 25 ps around the common 300 ps target is
  not met: 2,757 of 8,142 sinks lie outside it, and the mean is 320 ps
  because the gates are aligned to the latest branch. The earliest sinks are
  the SRAMs (204 ps at SS).
- The selectors' gate enables miss by up to 218 ps after the tree, against
  -146 ps placed. The gate's clock comes ahead of its registers' by its own
  branch.
- The figures rest on placement parasitics and the typical-only SRAM model,
  so they are estimates.

Note
----

The clock-tree stage that the flow keeps is the one of record
``detector_lane_cts_1``, which was written at the same time: gate delay
buffers measured one buffer first, SRAM drivers joined to the ungated tree
at a pin within 90 um, and scan chains stitched by clock net. The runs of
this record used the variant described above.
