Top level on the lanes' final views, with whole bus ports and port buffers
=========================================================================

The top was built again by ``make top-gds`` from synthesis, on the lane's
final views of run ``detector_lane_final_noeco`` (final LEF, Liberty written
from the routed lane) and the QR engine's of run ``qr_engine_tree_1``. Three
things changed against run ``pregel_demod_final_2``:

- The top's synthesis runs plain ``splitnets``, so the netlists keep the
  RTL's bus ports (``input [127:0] hest_data``) and sign-off's gate-level
  simulation, power and IR can read them.
- Every switching port meets one ``BUFx2`` at its pin (``buffer_ports`` before
  the port registers are held), for sign-off's port-buffer item, which had
  found 41 ports driving logic directly. The walk from a pin to its register
  reaches one level further to pass the buffer. 308 input and 120 output
  buffers were inserted, and 682 cells are held at their pins (377 before).
- The flow SDC bounds ``test_mode`` to ``clk`` by the shift period, as it
  already did for ``scan_en``. On the first try of the tree stage its paths
  into the tap gates' enables were the worst (-239.1 ps), counted from the
  top's mean register arrival and ending at a tap gate clocked 460 ps
  earlier. Sign-off holds the pin by case analysis in both modes, so the bound
  changes nothing that sign-off times. The stage was stopped and run again.

Every top stage now runs on 8 threads. Flow figures by stage, at SS:

=========== ============ ================================================
stage       setup WNS    note
=========== ============ ================================================
place       -259.0 ps    scan_en into the lanes' scan_en pins (the lane's final model has a 315 ps setup there); only the flow SDC of the later stages bounds scan_en
tree        -57.8 ps     llr_ready to u_llr_output.llr_valid
global      -15.3 ps     same path, no overflow
route       n/a          0 markers, 33 min, 9.4 GB peak
ECO         -42.3 ps     2 cells resized, -45.0 ps after, 0 markers
=========== ============ ================================================

The flow's worst path runs from the llr_ready pin to the llr_valid register
beside it by way of two gates that the placer put 200 um away by the merger,
which also feeds them (``_27920_`` at x = 356.6 um, the pin at x = 562.1 um).
The llr_ready cone has 11 cells and is left to the placer.

Extracted clock taps, without derates:

====== ============ ============= ======================================
corner tap spread   pin to tap    top sinks below the tap (mean, range)
====== ============ ============= ======================================
SS     47.0 ps      235.0-281.9   327.7 ps, 289.7-411.8 ps
TT     32.9 ps      181.3-214.1   241.5 ps, 218.1-320.1 ps
FF     25.6 ps      149.7-175.3   192.0 ps, 171.4-268.7 ps
====== ============ ============= ======================================

The four lane taps are 40 ps later than the QR engine's and the top's. The
H-tree was balanced on the lane's placement views, whose clock pin took the
load set in the flow's settings, and the lane's final Liberty has its tree's
real input load. Ten register clock pins are over 60 ps of slew, the worst
``u_buffer.sram_wdata[0]`` at 218.9 ps at TT.

Sign-off run (``build/signoff/pregel_demod``, about 50 min at ``-j 6``, both
modes; excerpt in ``pregel_demod_final_3_signoff.txt``). Passed: size,
structure, design, equivalence, crossings, bench, coverage, grid, placement,
rtl, mutants, parasitics, corners, sdc, constrained, exceptions, routing and
goals. Gate-level simulation, power, IR and macros pass their items and
failed only because their pending rows had nothing left to fail on, so the
rows are removed.

============================ ====================== ======================
item                         run pregel_demod_final_2 this run
============================ ====================== ======================
setup at SS                  -35.2 ps               +7.2 ps
hold at SS (FF)              -11.4 ps               -21.2 ps (-24.8 ps)
port skew, clk               87.0 ps on 1 register  passes
clock slew at TT             85.1 ps, 5 pins        218.9 ps, 10 pins
data slew at SS              8 pins                 5 pins, worst 507.9 ps
port buffers                 41 ports without       passes
LVS shorts                   3                      0
LVS wells                    1,624                  1,624
DRC M4.S.2 / M6.W.3          96 / 4                 96 / 2
macros (lane LEF)            11 differences         passes
gatesim, power, IR           not run                pass (49.6 mW, 1.04%)
============================ ====================== ======================

The one hold miss is ``scan_in[20]`` to
``u_channel_lane2.return_data[31]/SI``. Sign-off counts the port's input
delay from the register it takes as the mean arrival
(``u_llr_output.llr_valid`` at 504.6 ps), and the chain's first register is
clocked 136 ps later. The flow's ECO took
``u_channel_lane2.return_data[10]`` as that register, whose early arrival is
33.7 ps later (538.3 ps), saw +12.4 ps and inserted nothing there. The same
choice starts the flow's llr_ready budget later than sign-off's, which turns
the flow's -45.0 ps into sign-off's pass. Both read the same procedure of the
SDC, on different parasitics (the flow's extraction against sign-off's own).

The wells are the partitions' rows, which sign-off's well check takes for
untied while the top's own taps use another master (record
``pregel_demod_lvs_1``). Levels stays open because no partition run has judged
these partition GDS files in this build folder.
