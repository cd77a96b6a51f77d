Whole sign-off from a clean checkout of the release design
==========================================================

``make -j2 signoff TOP_THREADS=8`` in a fresh clone of commit 4fd6a96 (the
design of 6ea92dc) with an empty build folder, started at 14:57. The lane
runs on 12 threads, the QR engine on 4 and the top on 8, as in the runs that
the README cites. The machine also carried the full sign-off, record and
release runs of the top of run ``pregel_demod_final_9``, the own scripts and
a CI dry run.

Interruptions
-------------

The lane's detailed route was killed twice by the kernel for want of memory,
at 20 and 40 minutes into the stage, while the QR engine's route and ECO
(16.6 GB) and the top's sign-off run (up to 15 GB) held the rest of the
48 GB. Each time ``make`` was started again in the same build folder. Every
stage is keyed on its inputs' content, so the stages that had finished were
kept and the killed stage ran again from its start. The third run of the
lane's route finished with 0 markers in 2,299 s.

Stage times so far (wall clock, shared machine):

============================ ========================== ======================
stage                        lane                       QR engine
============================ ========================== ======================
synthesis                    60 s                       90 s
global placement, placement  286 s, 95 s                297 s, 76 s
tree                         637 s                      182 s
global route                 188 s                      87 s
detailed route               2,299 s                    2,361 s
ECO rounds 1, 2, 3           2,469 s, 3,631 s, 2,545 s  1,715 s, 220 s, 1 s
final                        69 s                       77 s
============================ ========================== ======================

The build does not repeat the earlier runs bit for bit
------------------------------------------------------

The stages take the same inputs as in the build folder of the cited runs
(equal stamps), but two of them wrote different databases:

- The lane's placement mirrored 16,106 cells against 16,108 (DPL-0020), and
  HPWL after detailed placement reads 375,039.6 um against 375,039.7 um. The
  global placement before it is byte-identical. Two more runs of the stage,
  one after the other on the same input, wrote the clean build's database
  byte for byte, so the stage repeats itself today. What made the cited
  database differ was not found; it may be a condition outside the stage's
  key.
- The QR engine's placement is byte-identical, and its tree stage wrote a
  different database with the same log. A dump of both (every cell with its
  master, place and orientation, every net with its pins) is the same once
  sorted, so the two databases hold the same tree in a different order. Its
  global route reports the same 297,077 um, and its detailed route then reads
  217,177 um against 217,163 um. Two more runs of the tree stage, one after
  the other, wrote a third database, equal to each other.

From there on each level is a new implementation of the same design. The QR
engine's final stage reads setup +9.8 ps at SS and hold +7.3 ps at FF,
against +10.2 ps and +7.3 ps in run ``qr_engine_final_3``. The lane's ECO
rounds read::

   eco: before setup_ss_ps -42.8, hold_ff_ps -5.8, max_slew_violations 130
   eco: after setup_ss_ps -26.1, hold_ff_ps -11.1, max_slew_violations 11
   eco: before hold_ff_ps -8.6, max_slew_violations 6
   eco: detour repeaters 1
   eco: after hold_ss_ps -5.9, hold_ff_ps -14.3, max_slew_violations 6

In the build of run ``detector_lane_eco_10`` the second round left no pin
over the slew limit and -17.1 ps of hold at FF. Here 6 pins stay over the
limit after the second round.

The third round (2,545 s) then went wrong::

   before_wns_ps 5.8
   before_hold_ff_ps 0.2
   eco: before max_slew_violations 6
   eco: cells swapped to SLVT on setup paths 0
   eco: cells added 0, resized 0, nets rerouted 0
   eco: DRT-1231 on g_column\[0\].u_column.pending_data_n\[66\]_reg/SE, net scan_enable_0_453_454 routed again
   eco: DRT-1231 on u_i_selector.out_weight_n\[3\]_reg/SE, net scan_enable_0_268_269 routed again
   eco: drc_markers 343, antenna_violations 0, unrouted_nets 0
   eco: after setup_ss_ps -26.1, hold_ff_ps -3.5, max_slew_violations 11

On sign-off's extraction of the second round's routes, setup and hold were
met and the round changed no cell. The router's pin check then failed on two
scan-enable pins, whose nets the round routes again, and the route ended with
343 markers. The round's "after" figures (setup -26.1 ps, TNS -1,964 ps, hold
-3.5 ps at FF, 11 slew pins) rest on the global route's estimate for every
net, not on an extraction. The final stage, which extracts the routed
database, reads (``reports/6_final_summary.txt``)::

   wns_ps 5.8
   hold_ss_ps 11.2
   hold_ff_ps 0.1
   max_slew_violations 6

The six slew pins are those that the second round left (up to 718.4 ps at SS
on ``g_column[1].u_column.pending_data_n[57]_reg/D``, against 320 ps). The
third round repairs hold alone and passed on them. So the lane of this build
fails its sign-off on the 343 markers and on the six slew pins. The round's
detailed route began at 703 violations and stopped at 343 after ten passes,
with no net changed. Of the 343, 337 are metal spacing (287 on M2, 52 on M1,
4 on M3), and 236 involve a clock net (``clknet_0_*``) beside a signal or
supply wire, so the clock wires that the rounds keep are where to look first.
The cited lane (run ``detector_lane_eco_10``) kept 0 markers through the same
round, so the ECO flow holds only on the implementation that it was tuned
on. The run ``signoff_clean_build_1`` had matched its earlier figures to the
digit, so the order dependence was not seen before.

Not done when this record was written
-------------------------------------

The lane's views were written at 19:15 and ``make`` went on to build the top
on them. The top's build, the sign-off runs of the three levels and the own
scripts were still to run. No figure of this build stands in the README.
