Top level with the partitions' tap cell and the first clock rework
==================================================================

The top was built by ``make top-gds`` from the floorplan at commit 0cbec7f,
on the same partition views as run ``pregel_demod_final_3`` (the lane's
final views without its ECO, the QR engine's of run ``qr_engine_tree_1``).
Two changes against that run:

- The rows are tapped with ``TAPCELL_ASAP7_75t_L``, the partitions' tap
  cell, since sign-off's well check took the partitions' rows for untied
  beside the top's ``_R`` taps (record ``pregel_demod_lvs_1``).
- The first step of the clock rework (commit f6b904a): LVT cells and ICGx4
  tap gates on the pin-to-tap path, the top's sinks split by region around
  the QR engine and the lanes, LVT tree buffers. The later steps of run
  ``pregel_demod_clock_3`` (SLVT pin-to-tap path, leaf copies, pads and trim)
  were not in this run.

The placement was stopped once in its route, to keep memory for the lane's
ECO, and the route started again from the global route's database. Flow
figures at SS: tree 0.0 ps, global route +0.2 ps, detailed route 0 markers
in 50 min, ECO 42 cells resized and 4 added (-52.7 ps before, +2.5 ps after;
hold +36.4 ps at SS and +5.4 ps at FF), 0 markers.

Extracted clock taps, without derates:

====== ============ ============= ======================================
corner tap spread   pin to tap    top sinks below the tap (mean, range)
====== ============ ============= ======================================
SS     28.1 ps      185.0-213.2   285.6 ps, 252.0-326.7 ps
TT     25.8 ps      145.1-170.9   216.5 ps, 191.0-257.0 ps
FF     24.9 ps      123.0-147.9   177.0 ps, 155.8-217.7 ps
====== ============ ============= ======================================

Against run ``pregel_demod_final_3``, pin to tap came down by 50 to 69 ps at
SS and the spread from 47.0 to 28.1 ps, and one register clock pin (not ten)
is over 60 ps at TT.

Sign-off run (``build/signoff/pregel_demod``, 38 min at ``-j 6``, both modes;
excerpt in ``pregel_demod_final_4_signoff.txt``). LVS and slack pass every
item now; they, gate-level simulation, power and macros failed only on their
stale pending rows.

============================ ====================== ======================
item                         run pregel_demod_final_3 this run
============================ ====================== ======================
setup at SS                  +7.2 ps                +2.5 ps
hold at SS (FF)              -21.2 ps (-24.8 ps)    +34.4 ps (+5.4 ps)
clock slew at TT             218.9 ps, 10 pins      90.5 ps, 1 pin
data slew at SS              5 pins                 2 pins, worst 402.4 ps
LVS wells                    1,624                  0
IR drop                      1.04%                  1.33% on VSS
DRC M4.S.2 / M6.W.3          96 / 2                 96 / 4
power                        49.6 mW                50.2 mW
============================ ====================== ======================

The clock pin over the slew limit is ``u_llr_output.llr_valid``, a register
alone at the end of 142 um of wire, which the later rework buffers. The IR
drop peaks at 9.28 mV on VSS at ``clkbuf_4_12_0_clk_split_9`` (284.8, 290.3
um), a tree buffer that stands in the 10 um pin channel between the symbol
buffer's middle SRAM pair, where the SRAMs block the grid's straps. The DRC
markers are those of run ``pregel_demod_final_3``. Levels stays open, as
there.
