Mutant check with the lanes held at every push
==============================================

``make signoff-mutants`` (with ``SIGNOFF_JOBS=2``) on commit 8e05bc7 left
three survivors, as before (run ``pregel_demod_mutants_before_drip``)::

   PASS  mutants      2 of 2 items passed, 898 s
           note: survivor 27 (all): rtl/common/clock_gate.sv:9: u_gate_factor.test_enable stuck at 1 at pin SE of u_tap_lane1.u_icg
           note: survivor 94 (control): rtl/detector_lane/lane_setup.sv:132: u_lane0.u_i_setup.en stuck at 1 as the condition of 'if (en) begin', in the logic of u_lane0.u_i_setup.g_centre.a_weight
           note: survivor 99 (control): rtl/detector_lane/lane_selector.sv:87: 'en && load && load_first' stuck at 1 as the condition of 'if (en && load && load_first) begin', in the logic of u_lane3.u_q_selector.staged_weight

Diagnosis
---------

Both lane mutants change a register only while the lane is held, and only
when the hold begins at one phase of the frame. A hold begins one cycle
after a beat enters the lane's output FIFO, and beats are pushed at phases
9 to 15 and 0, set by the format. We counted the holds of every lane in a
copy of the RTL with print statements, under the ``directed``,
``workload``, both ``backpressure`` and the ``backtoback`` runs:

- Only ``backtoback`` held a lane at all, once per lane, while ``llr_ready``
  kept the first packet inside. In the others ``llr_ready`` is either high or
  the packets in flight are too short to use up a lane's eight credits.
- Mutant 94 needs a hold at phase 13 or 1, where the I unit takes the first
  parent of level 6 or 0 while it holds a valid last parent of the level
  before. The 16-QAM and 256-QAM packets of ``backtoback`` push at 12 and 0.
- Mutant 99 needs a hold at phase 11 or 15, the copy cycles of the Q levels
  5 and 7. Only the 256-QAM packet of ``backtoback`` pushes at 10. With a
  drip of ``llr_ready`` lane 3 met that cycle 29 times with the register
  taking weights of 156 to 189 for 27 to 33, and no soft bit changed. The
  weight only sets the step to the third point of a side of one parent,
  and no top case has tones in which one parent holds the level in such a
  format.

Fix
---

``backtoback`` now drives ``llr_ready`` high in one cycle of ten at random
once the first packet is released, so that each lane runs out of credit and
nearly every push starts a hold. The run now ends at 10 us of simulated
time instead of 5 us, 0.11 s on the RTL.

Mutant 99 is left to a lane unit test (``tests/unit/detector_lane/hold.sh``)
that returns the soft-bit credits in 2 or 3% of the cycles on the 440 unit
tones, whose formats and data are drawn at random, in four runs. With the
mutations put by hand into copies of the RTL under ``build/``, every run
failed (run ``lane_hold_unit``)::

   FAIL stall +seed=1 +drain=2: 88.39 cycles per tone
   beat 30 (tone 20): got 0007df7c07df7df last 0, expected 0007df7df7df7df last 0
   440 tones, 756 beats, 5 beat errors, 440 acknowledges, 0 tag errors

With mutant 94 each run had 103 to 122 wrong beats, with mutant 99 4 to 6. A run at a drain of 100%
fails the script's check that the lane was held (16.00 cycles a tone).

Results
-------

======== ======== ======== ================================================
bench    all      control  run
======== ======== ======== ================================================
8e05bc7  29 of 30 18 of 20 ``pregel_demod_mutants_before_drip``, 898 s
53b2637  29 of 30 19 of 20 ``pregel_demod_mutants_drip``, 815 s
======== ======== ======== ================================================

Mutant 99 stays a survivor in the sign-off count, because that check runs
only benches of the top. We did not try to prove mutant 99 equivalent at the
top, and the lane test was not run with the mutation in lane 3 of the
assembled top.
