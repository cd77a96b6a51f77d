Clean build 9
=============

Every level of the mended RTL from its sources: ``make -j3 signoff
TOP_THREADS=8`` in a clean clone of commit 92a7fc3 with an empty build
folder, started at 15:08 on a new machine without any earlier build. No
file of the clone was changed and no stamp was written by hand while it
ran. The machine ran the stages about as fast as the machine of run
``signoff_clean_build_7`` (wall clock, the two partitions side by side on
12 and 4 threads):

============================ ================ ================
stage                        lane             QR engine
============================ ================ ================
synthesis                    70 s             107 s
global placement, placement  180, 119 s       361, 83 s
tree                         682 s            223 s
global route                 288 s            103 s
detailed route               2,498 s          2,544 s
ECO round 1                  2,971 s          1,276 s
ECO round 2                  1,937 s          181 s
ECO rounds 3, 4              1,268, 1,100 s   copies
final stage                  92 s             77 s
============================ ================ ================

QR engine
---------

The first ECO round read setup -14.4 ps at SS on sign-off's extraction,
resized 51 cells, routed every signal net again from the guides (10,801
violations to 0) and left no violation for the second round. The final
stage read setup +5.0 ps at SS and hold +5.4 ps at FF (run
``signoff_clean_build_8``: +7.0 ps and +6.6 ps), so the QR engine's flow
did not repeat that run exactly on this machine. Make's sign-off run::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS qr_engine: 27 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults

Figures of that run: setup +5.8 ps at SS and hold +5.4 ps at FF in func,
setup +2,802.9 ps in shift; clock slew 40.1 ps at TT; IR drop 0.30%; power
27.83 mW; 44,656 placed cells, 39,422 logic cells; mutants 93.3% (70.0% in
control). A run of the same checks beside the lane's ECO rounds, with its
own ``--out``, passed as well.

Lane
----

The ECO rounds' summaries::

   round 1  eco: before setup_ss_ps -117.7, hold_ff_ps -45.0, max_slew_violations 167
            eco: cells added 1280, resized 179, nets rerouted 6226
   round 2  eco: before setup_ss_ps -102.5, hold_ff_ps -2.4, max_slew_violations 66
            eco: detour repeaters 8
            eco: cells added 373, resized 65, nets rerouted 2216
   round 3  eco: before setup_ss_ps -0.1, hold_ff_ps -19.7, hold_tt_ps -8.3, max_slew_violations 6
            eco: clock leaves split 8
            eco: cells swapped to SLVT on setup paths 120
            eco: cells added 40, resized 0, nets rerouted 250
   round 4  eco: before setup_ss_ps -1.8, hold_ff_ps -2.7, max_slew_violations 4
            eco: cells swapped to SLVT on setup paths 21
            eco: cells added 3, resized 0, nets rerouted 22

Every route ended with 0 markers. The first round added 1,280 cells, where
run ``signoff_clean_build_8`` added 997 and run ``signoff_clean_build_7``
743 on the same inputs. No round moved a buffer on a setup detour. The
final stage read setup +9.0 ps at SS, hold +14.3 ps at SS and +4.2 ps at
FF, and four pins over the slew limit; 56,236 cells, 3,942 hold buffers
(3.23% of cell area), SLVT 1.1%, utilization 56.8%.

Make's sign-off run of the lane failed on the electrical check alone::

   FAIL  electrical   7 of 13 items passed
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL detector_lane (not signed off): 27 passed; failed:
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The six failing items are the slew at SS, TT and FF in both modes, on two
nets:

- ``net2324``: a BUFx12 (``wire2329``) at (104.1, 112.9) um, inserted by
  an earlier round's design repair, drives the B inputs of two AND3 cells
  at (30.6, 113.5) um, 74 um away. Its route guides climb to the die's top
  edge at y = 202 um, run left along it and come down beside column 0's
  SRAMs: about 260 um, 44.2 fF of wire, 487.8 ps at SS against 320 at the
  AND3 inputs. The path through it meets setup by 119.6 ps.
- ``g_column[2].u_column.address[7]``: an AO21x2 drives an address pin of
  column 2's bank 1 SRAM 13 um away and the slew buffer that feeds bank 0,
  through about 210 um of guides (33.8 fF), 332.6 ps at SS.

The fourth round's design repair buffers on the pins' positions, which are
close, and its detour repeaters go only to a guide centre inside the core
and outside the SRAMs, of which neither detour has one; so both nets were
left. The other figures of that run: setup +9.0 ps at SS and hold +4.2 ps
at FF in func, setup +2,871.9 ps in shift; clock slew 52.9 ps at TT against
60; IR drop 0.34%; power 62.36 mW; 56,236 placed cells, 45,935 logic cells;
wire length 477,651 um; every recorded figure within 2%.

Slew stage
----------

Commit 7f5bd57 adds a stage after the last ECO round (``6_6_slew``, in
``flow/common/slew_eco.tcl``): sign-off extracts the round's routes again,
and each net still over the slew or load limit at any corner gets one
repeater halfway between its driver and its farthest load, where a row
lies; only the repeaters' nets are routed again. Run ``slew_eco_probe_1``
ran it on a copy of this lane's fourth-round database: the repeaters went to
(67.6, 109.9) and (71.8, 106.9) um after legalization, the route went from
41 violations to 0 in five passes, and the final stage then read 0 slew,
load and fanout pins, setup +9.0 ps at SS and hold +4.2 ps at FF as
before.

The top's flow had run on this lane's views through placement (143 s), the
tree (1,127 s) and global route (434 s) and was in its detailed route when
the build was stopped, since those views fail sign-off.

Continued at commit 7f5bd57
---------------------------

The two partitions' build folders were copied to a new build folder for a
clean clone of commit 7f5bd57, and ``make -j3 signoff TOP_THREADS=8`` ran
there. Its stamps held for every stage up to the fourth ECO round, whose
inputs that commit does not change; it ran the slew stage of both
partitions, their final stages (whose script now reads the slew stage's
database), the views, and the top from its first stage.

The QR engine's slew stage found no pin over a limit and wrote its database
unchanged (342 s, the extraction included); its final stage wrote the same
netlist and DEF as before. The lane's slew stage, 1,405 s::

   slew: pins over the slew or load limit before 4
   slew: repeaters 2
   slew: nets routed again 4
   slew: drc_markers 0, antenna_violations 0, unrouted_nets 0

and its final stage read setup +9.0 ps at SS, hold +14.3 ps at SS and
+4.2 ps at FF, and no slew, load or fanout violation, as the probe had.
Make's sign-off runs of both partitions at this commit passed::

   SIGNOFF PASS qr_engine: 27 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS detector_lane: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The lane's figures: setup +9.0 ps at SS and hold +4.2 ps at FF (+14.3 ps
at SS) in func, setup +2,871.9 ps and hold +4.2 ps in shift; clock slew
52.9 ps at TT against 60; every electrical item passed; IR drop 0.34%;
0 DRC violations; power 62.36 mW; 56,238 placed cells, 45,935 logic cells;
wire length 477,298 um; gate-level runs 24 of 24; mutants 90% (85% in
control); every recorded figure within 2%. The QR engine's figures are those
of the run at 92a7fc3 above. Excerpts: ``runs/signoff_clean_build_9_lane.txt``,
``runs/signoff_clean_build_9_qr.txt``, and of the lane's failing run at
92a7fc3 ``runs/signoff_clean_build_9_lane_92a7fc3.txt``, each written by
``scripts/signoff_excerpt.py`` from the run's ``report.json``.

The top's flow ran on these views: placement, the tree (923 s), global
route (332 s) and detailed route; it was in its detailed route when this
record was last written, and its sign-off and the own scripts had not run.
