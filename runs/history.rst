Status history
==============

This record keeps the status notes and earlier figures that the README
carried before it was cut down to the present results. The present figures
stand in the README's table and in ``signoff/pending``.

Status at release 1.0 as first named (design at 8b14636)
---------------------------------------------------------

- The QR engine passed its whole sign-off and its release run (run
  ``qr_engine_final_3``).
- The lane (run ``detector_lane_eco_7``) was open on setup (-6.7 ps at SS on
  3 endpoints), hold (-6.9 ps at FF on 2) and 25 slew pins. A second ECO
  round with every wire in place stayed at 987 router violations.
- The top (run ``pregel_demod_final_7``) met setup and hold and passed DRC
  and LVS. It was open on 2 slew pins at the end of 187 um hops, IR (a
  ``tool:`` row), levels and the record.
- Own scripts (run ``own_checks_final_3``): every boundary met flat timing.
  The lanes' internal misses and a skew of 106.8 ps at SS stayed open.

Status at run signoff_clean_build_1
-----------------------------------

Every level was built by ``make`` from a clean folder through its ECO stage
to a routed database, GDS and views, and ``signoff run`` completed at every
level in both modes.

- The QR engine passed its whole sign-off run (SIGNOFF PASS, run
  ``qr_engine_final_2``).
- The lane's ECO route converged (run ``detector_lane_eco_6``). Its sign-off
  passed 24 checks, DRC, LVS and clocks among them, and was open on setup
  (-121.8 ps at SS, 58 of 67 misses at input ports whose registers hang on
  late leaves and carry hold buffers), hold (-9.1 ps at FF), 17 slew pins and
  the record.
- The top, built on the lane's final views (run ``pregel_demod_final_6``),
  passed 24 checks, LVS and clocks among them, with pin to tap 162.3 to
  174.9 ps and a tap spread of 12.6 ps at SS. It was open on one setup path
  (-4.8 ps at SS), IR (2.28% on VDD and 2.40% on VSS against 1.2%, with the
  partitions at their own power), 96 DRC markers inside the kit's SRAM
  abstracts, two slew pins, levels and the record.

The top was placed, routed and signed off on the lane's final views, in the
build folder of the partitions' own sign-off runs. On a new machine ``make
signoff`` then ran in full from an empty build folder (run
``signoff_clean_build_1``, 4 h 27 min): every level to GDS and views, the
top, the sign-off command at each level and the own scripts. It gave the same
figures as the runs above, to the last digit, apart from the idle power.

Earlier figures
---------------

=================================== ============================ ============================
item                                earlier                      later
=================================== ============================ ============================
QR engine setup at SS, routed       -12.7 ps before the ECO      +5.6 ps after it
                                                                 (``qr_engine_final_2``)
top setup at SS, sign-off           -30.3 ps on ``llr_ready``    -4.8 ps on ``llr_data[36]``
                                    (``pregel_demod_final_5``)   (``pregel_demod_final_6``)
top static IR drop                  0.54%, partitions at 0 W     2.28% / 2.40% with the
                                    (``pregel_demod_final_5``)   partitions' own power
                                                                 (``pregel_demod_final_6``)
idle power                          1.9%, bus ports at the       1.8%, every input port's
                                    default activity             activity set
                                    (``own_checks_final_2``)     (``signoff_clean_build_1``)
lane after its clock tree           setup -3.3 ps, hold +27.0 ps routed sign-off -121.8 ps
                                    at SS and +4.6 ps at FF,     at SS, -9.1 ps at FF
                                    3.69% hold buffers,          (``detector_lane_eco_6``)
                                    placement parasitics
                                    (``detector_lane_cts_6``,
                                    36a7c5f)
scan shift, 24 chains               pass on the top's final      pass on every level's final
                                    netlist of                   netlist
                                    ``pregel_demod_close_route`` (``own_checks_final_2``)
                                    and an interim lane netlist
                                    (``pregel_demod_scan_2``)
=================================== ============================ ============================

The 0.54% of run ``pregel_demod_final_5`` counted the partitions at 0 W,
because no partition run of the same GDS stood in its build folder.

Other notes taken from the README:

- The lane's detailed route after the tree reached 0 markers in 51 min on 12
  threads, and its global route placed the bank pin cells at their channel
  mouths (runs ``detector_lane_eco_6`` and ``detector_lane_groute_27``).
- The top's detailed route reached 0 markers in 25 min on 10 threads (run
  ``pregel_demod_final_6``).
- The QR engine's gate-level runs passed on both its synthesized and its final
  netlist (run ``qr_engine_final_2``).
- The top's cell count of 17,017 was first read in run
  ``pregel_demod_final_3``.

Status at runs signoff_clean_build_7 and signoff_clean_build_8
---------------------------------------------------------------

As the README carried it before run ``signoff_clean_build_9``:

- Run ``signoff_clean_build_7`` is a ``make signoff`` of every level from a
  clean checkout, its ECO rounds on the flow of commit aef2657.
  - The QR engine passes its whole sign-off (SIGNOFF PASS, figures
    recorded again for the new shift mode): setup +7.8 ps at SS and hold
    +6.6 ps at FF in func, setup +2,805.8 ps and hold +6.6 ps in shift,
    clock slew 30.6 ps at TT against 60, no pin over the slew limit.
  - The lane was not signed off: the second ECO round's detailed route
    held 3 markers from its 41st pass to its 60th, with single passes of
    up to 50 minutes, when that machine was replaced.
- Run ``signoff_clean_build_8`` is the same build from a clean checkout on a
  new machine (record ``runs/signoff_clean_build_8.rst``), its ECO rounds on
  the flow of commits e121917 to f59ef81.
  - The QR engine's ECO rounds and final stage gave the same figures, and
    its sign-off compared every figure with the record: SIGNOFF PASS,
    27 passed (``runs/signoff_clean_build_8_qr.txt``), and the same again in
    make's own run after its final stage ran a second time.
  - The lane did not repeat run ``signoff_clean_build_7`` (its first ECO
    round added 997 cells against 743; cause not found). On the second
    round's routes the third round read setup -328.2 ps at SS on SRAM
    address nets routed round an SRAM. The third round now moves the
    buffers of such detoured nets on failing paths to their loads (commit
    ee363fc), which cleared those paths, and a fourth round (commit
    f59ef81) repaired what the third left (setup -14.5 ps, hold -1.8 ps at
    FF, seven slew pins). The lane then passes its whole sign-off: SIGNOFF
    PASS, 28 passed, setup +1.5 ps at SS and hold +3.2 ps at FF
    (``runs/signoff_clean_build_8_lane.txt``), after three recorded figures
    that moved by more than 2% were renewed (timed endpoints, exceptions,
    wire length). The stamps of the ECO rounds that had already run were
    carried over to the changed ECO script by hand, each checked first
    against the files that the round ran on; the record says why.
  - The top reached its ECO stage on those views; that build then ended
    with the machine, and the top's sign-off did not run.
- Run ``signoff_clean_build_9`` is a ``make signoff`` from a clean clone of
  commit 92a7fc3 on a new machine (record ``runs/signoff_clean_build_9.rst``),
  with no file changed and no stamp written by hand while it ran.
  - The QR engine passes its whole sign-off again (SIGNOFF PASS, 27
    passed, every recorded figure within 2%): setup +5.8 ps at SS, hold
    +5.4 ps at FF.
  - The lane failed its sign-off on the electrical check alone: after its
    fourth ECO round two nets whose routes stray round the SRAMs and along
    the die's edge read 487.8 ps and 332.6 ps of slew at SS against 320.
    Its other figures met (setup +9.0 ps at SS, hold +4.2 ps at FF, clock
    slew 52.9 ps at TT, every recorded figure within 2%).
  - Commit 7f5bd57 adds a slew stage after the last ECO round, which gives
    each net still over the limit on sign-off's extraction a repeater
    halfway between its driver and its farthest load. On a copy of that
    lane's database it cleared both nets with a clean route and left
    timing as it was (run ``slew_eco_probe_1``).
  - The build went on at that commit in a clean clone, from a copy of the
    partitions' build folders, whose stamps held up to the fourth ECO
    round. The lane's slew stage put in two repeaters and routed clean,
    the QR engine's left its database unchanged, and both partitions pass
    their whole sign-off (SIGNOFF PASS, 28 and 27 passed,
    ``runs/signoff_clean_build_9_lane.txt``, ``runs/signoff_clean_build_9_qr.txt``).
  - The top was being laid out on those views when this was written; its
    sign-off and the own scripts have not run, so the top's rows above are
    still of run ``pregel_demod_final_9``.
- The lane's third ECO round now splits each clock leaf whose registers read
  over 55 ps of slew at TT (``flow/common/clock_split.tcl``). In run
  ``signoff_clean_build_5`` the lane failed sign-off on 22 clock pins up to
  124.2 ps against 60, on long leaves routed on M2 and M3. A trial of the
  split on the routed QR engine (run ``qr_leaf_split_trial_1``) routed clean
  and lowered the worst clock slew from 30.6 to 27.9 ps with timing met. The
  floorplan now keeps each partition's frozen core: the lane's die in run
  ``signoff_clean_build_7`` is 183.168 x 203.040 um (37,190 um2 against the
  goal of 37,200), where run ``signoff_clean_build_5`` failed that goal.
