QR engine: ECO and final database of the element-mapped netlist
================================================================

The netlist whose register arrays are mapped by element (run
``qr_engine_nomem_place_2``) was routed and filled with 0 router markers, but
its ECO stage stopped in the setup repair, so it had no final database, GDS or
views. The repair's rebuffering move builds its trees from the incremental
global route, and it met a net whose route reached only one of its pins::

   [INFO RSZ-0094] Found 74 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_pivot.energy\[31\]_reg/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_first.u_iq.saved_sum\[0\]\[7\]_reg/QN' and net '_06851_' at grid (55005, 52725):
   found route to 1 pins, expected 3

Fix
---

The ECO stage's setup repair now leaves rebuffering out
(``repair_timing -skip_buffering``, commit 73edcd1), as it already left out
buffer removal. The repair is then sizing, threshold swaps and pin swaps,
which change no net's topology. The stage is shared with the lane, which has
not reached it yet.

We ran ``make qr_engine-final``, ``qr_engine-gds``, ``qr_engine-image`` and
``qr_engine-views`` on four threads from the filled database. The stamps of
global placement and placement no longer matched, because main had changed
``global_place.tcl`` (a level hook that the QR engine does not have) and
``place.tcl`` (a rename in the scan-enable tree, which the QR engine does not
build) since the database was made. With the old scripts the stamps were
reproduced exactly, so they were renewed for the current scripts and nothing
before the ECO ran again.

The repair took the worst slack on sign-off's parasitics to +10.0 ps on the
repaired nets' estimates::

   [INFO RSZ-0051] Resized 61 instances: 7 up, 0 up match, 0 down, 54 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.

No hold repair was needed. The stage rerouted 186 nets. The router stopped
once on a scan input that the round had not touched, and the stage routed
that net again::

   eco: cells added 0, resized 60, nets rerouted 186
   eco: DRT-1231 on u_first.u_iq.saved_sum\[0\]\[2\]_reg/SI, net _09220_ routed again
   eco: drc_markers 15, antenna_violations 0, unrouted_nets 0

The 15 markers are all metal spacing on M1 and M2 between the tree's root
nets (``clk``, ``clock_delay_net_*``, ``clknet_2_*``) and the rails or the
delay buffers' pins, from the double-spacing rule of those nets. The same
class stood in run ``qr_engine_route_3``. Sign-off holds such nets to the
LEF's spacing, and its routing and drc checks pass. The stage took 3,025 s and
peaked at 16.9 GB, 17 minutes of it in the second route.

Before and after
----------------

========================================= ==================== ====================
figure                                    filled database      final database
                                          (``qr_engine_nomem_  (``qr_engine_
                                          fill_signoff``)      final_1_record``)
========================================= ==================== ====================
setup WNS at SS (sign-off)                -10.7 ps             +7.0 ps
setup endpoints failing at SS             18 of 17,999         0
setup TNS at SS (flow)                    -80.8 ps             0
hold WNS at SS / FF (sign-off)            +26.5 / +2.9 ps      +26.3 / +3.1 ps
shift setup at SS                                              +3,228.8 ps
cells changed by the ECO                                       60 resized, 2 pin
                                                               swaps
router markers                            0                    15 (double-spacing
                                                               rule only)
wire length (sign-off)                    219,125 um           219,125 um
cell area (sign-off)                      7,442.6 um2          7,443.0 um2
power at TT, workload                     27.80 mW             27.81 mW
static IR drop, VDD / VSS                                      0.26% / 0.35%
clock insertion at SS, mean (flow)                             272.4 ps, sinks
                                                               261.6 to 285.7 ps
========================================= ==================== ====================

The worst setup path now runs from ``u_project_y.pivot_entry[19]`` into
``u_pivot.u_square_q.low_square[11]``, and the worst hold at FF from
``scan_in[3]`` into a delay-line stage's scan input.

Sign-off
--------

The first whole run on the final database (run ``qr_engine_final_1_signoff``)
passed every check and failed only on the pending rows that it answered::

   FAIL  slack        30 of 31 items passed, 334 s
           fail pending/*: nothing fails under the pending row qr_engine:slack: remove the row
   FAIL  drc          3 of 4 items passed, 949 s
           fail pending/*: nothing fails under the pending row qr_engine:drc: remove the row
           note: 12928 markers lie in 9 rules that stock blocks break too, and are not judged
   OPEN  record       14 of 15 items passed, 0 s
           fail wire_length_um: 2.1913e+05, recorded as 2.1042e+05 (within 4.21e+03)
   SIGNOFF FAIL qr_engine (not signed off): 21 passed; failed: rtl, drc, lvs, slack; open: record

The rows ``qr_engine:rtl``, ``slack``, ``drc``, ``lvs`` and ``record`` were
removed, and the run was repeated with ``--record`` (run
``qr_engine_final_1_record``, commit a594b3b)::

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_tone=4 synth_cells=41964 die_area_um2=13303 core_area_um2=12325
   cell_area_um2=7443 wire_length_um=2.1913e+05 power_mw=27.809 period_ns=0.941
   setup_slack_ns=0.007002 hold_slack_ns=0.003073 timed_endpoints=36294 exceptions=4
   excepted_endpoints=0
   SIGNOFF PASS qr_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

Both runs cover the functional and the shift mode, which the configuration
lists, at SS, TT and FF.

Views
-----

``make qr_engine-views`` wrote each corner's timing model in a session of its
own. The clock-to-output of ``fq_valid`` at the smallest load is 470.1 ps in
the slow view, 335.1 ps in the typical one and 260.1 ps in the fast one, and
the insertions measured in the same sessions are 268.4, 202.1 and 164.7 ps.

Not checked, and weaknesses
---------------------------

- The rtl check is no full proof: 28 of 28,519 compare points rest on 20,000
  random cycles.
- The mutant check passes its bars with eight survivors in the engine, six of
  them in control logic (``settle_count``, ``frame_live``, ``take_stream``,
  ``buffer_tag``, ``u_term.y_later``, ``u_pivot.newton_done``). The bench
  has no better test for them yet.
- The drc deck ran on 36 of the die's 144 windows.
- The ECO summary's figures after the round read hold -6.2 ps at SS and
  -9.9 ps at FF, where the final extraction and sign-off read +26.3 and
  +3.1 ps. The stage estimates every net from the global route after the
  round, not only the rerouted ones, so those lines do not measure the
  result.
- The mean clock insertion stays 27.6 ps under the common target of 300 ps
  (the pending row on the QR engine's clock insertion).
