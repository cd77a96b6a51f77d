Detector lane: clock gating at synthesis
========================================

The lane holds every register of its schedule with the hold enable (``en``
and the ten ``unit_en`` copies), and most other registers load on a phase or
a write strobe. Mapped to ``DFFHQN``, each such register took a mux and its
feedback, about 8,000 cells of the 54,753 that signoff's size check counted
against the ceiling of 46,000 (run ``detector_lane_place_8``).

Change
------

The common synthesis script now runs Yosys ``clockgate`` ahead of
``dfflibmap`` when a level sets ``clock_gating``. Only the lane does. Each
enable of at least 8 registers gets one ``ICGx1_ASAP7_75t_L``, and its
registers lose their muxes::

   28. Executing CLOCK_GATE pass (extract clock gating out of flip flops).
   Converted 7393 FFs.

``clockgate`` keeps a synchronous reset but drops its priority over the
enable, so a register written ``if (reset) ... else if (en)`` would miss its
reset while its gate is closed. We therefore rewrite those 108 registers to
the form where the enable covers the reset (``dfflegalize`` to
``$_SDFFCE_``), which ORs the reset into the enable ahead of the gate. The
gates' ``SE`` comes tied low from synthesis, and the scan swap moves it to
``scan_en``, so every register behind a gate shifts.

At 8 registers a gate, 94 gates serve 7,393 of the 7,793 enabled registers.
A gate takes about the area of a flop, or of three muxes. The largest gates
serve 969, 853, 512 and 405 registers. The gate is LVT, as the flops and
clock buffers are.

Results
-------

================================ ================= =================
figure                           place_8 (main)    place_16
================================ ================= =================
RTL and flow                     95acb03           95acb03 + gating
signoff size, logic cells        54,753            43,422
flow netlist cells               58,864            45,763
flops                            8,134             8,134
clock gates                      0                 94
inverters                        3,618             4,787
buffers after synthesis          4,102             2,332
synthesized area                 7,570 um2         6,281 um2
core                             183.2 x 198.7 um  169.8 x 198.7 um
placed cells                     60,906            47,898
placed WNS at SS                 -282.7 ps         -272.0 ps
placed TNS                       -451.9 ns         -555.1 ns
failing SE pins                  1,293 (-97.4 ns)  3,280 (-269.8 ns)
failing D pins                   2,357 (-395.0 ns) 2,193 (-318.1 ns)
SLVT share                       2.7%              4.4%
global-route overflow            70                299
================================ ================= =================

The size check now passes::

   PASS  size         2 of 3 items passed, 10 s
   figures: synth_cells=45755          (logic_cells 43,422, registers 8,134)

The D-pin misses fell by 77 ns. The TNS rose because of the scan enable. The
fanout repair builds it as a chain of ``BUFx2`` in series, each driving 24
loads and the next buffer, and on the gated netlist 3,280 ``SE`` pins missed::

   235.2 ^ input external delay
   606.3 ^ fanout1925/Y (BUFx2_ASAP7_75t_R)      14 loads
   768.7 ^ fanout1924/Y (BUFx2_ASAP7_75t_R)      24 loads
   943.0 ^ fanout1923/Y (BUFx2_ASAP7_75t_R)      24 loads
  1110.1 ^ fanout1922/Y (BUFx2_ASAP7_75t_R)      24 loads
  -261.1   slack (VIOLATED)   g_column[1]...wdata[76]_reg/SE

The inverters rose by 1,169. A gated register that loads straight from
another register now needs an inverter between them (2,218 of them run from
a ``QN`` to a ``D``), because the scan flop has only ``QN`` and the hold mux
no longer absorbs the inversion.

Scan enable tree
----------------

The placement stage now builds ``scan_en`` as a tree by location before the
fanout repair, when a level sets ``scan_enable_tree``: loads are grouped by
12 um tile, one ``BUFx4`` drives each group of at most 24, and the tiles
double in side until the port drives 24 or fewer. The lane gets 397, 40 and
13 buffers. The tree is built before the placement parasitics are estimated,
which takes seven seconds. After the estimate the same ``insert_buffer``
calls took three minutes. With the
tree no ``SE`` pin fails at placement (run
``detector_lane_place_16_scan_tree``). That run also sets the repair reach
to 900 ps, because the gated netlist starts at -783 ps before repair, and the
repair was otherwise skipped.

================================ ================= =================
figure                           place_16          place_16_scan_tree
================================ ================= =================
commit                           uncommitted       2472bc0
placed WNS / TNS                 -272.0 / -555.1   -324.6 / -323.0
failing SE pins                  3,280             0
global-route overflow            299               263
================================ ================= =================

Selectors and FIFO without gates
--------------------------------

The worst gate enables come out of the selectors' step loop and the output
FIFO's push, 12 or more generic gates deep, and a gate needs its enable ahead
of its own clock::

   u_i_selector.low_first[2]_reg/QN ... _79735_/ENA (ICGx1_ASAP7_75t_L)
   -212.6   slack (VIOLATED)     (26 registers behind the gate)

We tried keeping the muxes on those registers (about 990, by name, through
``dffunmap -ce-only``). The step loop then ends in the mux again, and the
placed WNS fell to -409.1 ps (run ``detector_lane_place_16_muxes``). Gating
every enable is better by 85 ps at placement, so the selectors stay gated.
After the clock tree the gate's clock arrives ahead of its registers', and
these enable paths lose that difference.

Scan shift
----------

The own scan-shift script shifts every lane chain with the gates, on the
placed netlist (``scripts/placed_inputs.tcl`` and ``scripts/scan_shift.py``
with the kit's cell models, which include the ``ICG`` cells)::

   traced 8134 of 8134 scan flops on 4 of 4 chains
   PASS scan shift: 4 of 4 chains shift 2234 cycles with scan_en high, 8134 of 8134 scan flops traced

On a copy of that netlist with every gate's ``SE`` tied low, the same script
fails, because the registers behind a closed gate never shift::

   FAIL chain 0: 200 of 200 bits wrong, 200 unknown, first at cycle 2034; the output matches no shift, traced length 2034
   FAIL scan shift: 0 of 4 chains shift 2234 cycles with scan_en high, 8134 of 8134 scan flops traced

Function checks
---------------

Signoff's function checks were run on the placed database of
``detector_lane_place_16`` through a configuration in the build folder that
names the placed database as the final one (the lane has no final database)::

   PASS  size         2 of 2 items passed, 18 s
   FAIL  structure    5 of 6 items passed, 19 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   PASS  equiv        6 of 6 items passed, 25 s
   PASS  rtl          7 of 7 items passed, 412 s
           note: not a full proof: 483 of 25660 compare points rest on 20000 random cycles

The ``rtl`` check proves the gated registers against the RTL, resets
included. ``test_mode`` has no load in the lane with or without the gates.

On the placed database of run ``detector_lane_place_18`` the first attempt
stopped, because ``insert_buffer`` had given a scan-enable buffer and its net
the same name::

   ERROR: Cannot add cell `\scan_enable_0_01' because a signal with the same name was already created

The buffers and nets now have different stems, and ``size`` and ``equiv``
pass there too, with ``structure`` failing on ``test_mode`` alone. The bench
was not run on the gated netlist (``gatesim``).

Not run
-------

The clock tree was not built in these runs, so the gated branches' skew and
the enable paths' loss after the tree are not measured here. The global route
still overflowed, which run ``detector_lane_place_17`` takes up.
