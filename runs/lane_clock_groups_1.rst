Lane clock arrivals by clock gate
=================================

Run ``lane_clock_groups_1``: ``scripts/clock_groups.tcl`` on the final lane of
run ``detector_lane_eco_10`` (its database and the flow's SPEF, SS, no
derates, arrivals from the lane's ``clk`` pin), summed by
``scripts/clock_groups.py``::

   registers 10388: 277.1 to 355.2 ps, mean 305.8 ps, spread 78.2 ps
   ungated 1136: 310.0 to 343.9 ps, mean 322.9 ps
   gated groups 90: means 280.8 to 350.4 ps
     0 delay buffers: 69 groups, means 280.8 to 344.1 ps
     1 delay buffers: 17 groups, means 291.0 to 350.4 ps
     2 delay buffers: 4 groups, means 298.7 to 307.4 ps
     spread inside a group: median 4.0 ps, at most 30.2 ps
     earliest _81942_: mean 280.8 ps, 46 registers, 0 delay buffers
     earliest _81916_: mean 281.0 ps, 66 registers, 0 delay buffers
     earliest _81918_: mean 281.5 ps, 66 registers, 0 delay buffers
     latest _81989_: mean 343.9 ps, 28 registers, 0 delay buffers
     latest _81971_: mean 344.1 ps, 26 registers, 0 delay buffers
     latest _81986_: mean 350.4 ps, 137 registers, 1 delay buffers

What it shows
-------------

The lane's own spread of 78 ps comes from the gated branches' means, which
lie anywhere from 281 to 350 ps, while the registers under one gate lie within
4 ps of each other (median). The tree stage balances those means on placement
parasitics, to the ungated registers' mean within 10 ps, by delay buffers in
front of early gates. After routing, the ECO rounds and extraction they have
moved apart again by 70 ps, and the latest group still has the delay buffer
that the tree stage gave it.

This is the lever for the whole design's skew (109.4 ps at SS in run
``own_checks_final_5``, where the lanes' sinks lie 236 to 335 ps below their
tap): the means need balancing again on extracted parasitics, early gates
delayed and late ones freed of their delay buffer or driven harder, before
the last timing repair. The top's own sinks (264 to 344 ps below the tap)
need the same. Neither is built; it is a change of the tree and ECO stages
of every level and needs a full build.

The check that the script stops on a file that is not in its form was run
on a two-field line (``/tmp/bad.tsv:1: 2 fields, expected 7``, exit 1).

A trial of that balancing, timing alone
---------------------------------------

Run ``lane_clock_balance_trial_1``: ``scripts/clock_balance_trial.tcl``, an
OpenROAD session on the same database and SPEF (not a flow stage, and nothing
written back), that took each gated
group more than 4 ps from the ungated registers' mean (322.9 ps) in turn:

- a late group lost the delay buffer in front of its gate (one had one);
- the gate got the size among ICGx1 to ICGx5 (LVT) that brought its group's
  mean nearest the target;
- while the group was still early, a buffer went in front of the gate's
  clock pin, with the master among BUFx2 (RVT, LVT, SLVT), BUFx3, BUFx4
  (LVT, SLVT), BUFx4f and BUFx6f that came nearest, and the gate size was
  chosen again, up to four buffers.

The timer had the SPEF for every old net and no wire for the new ones, which
stand at the gate's place, so these figures are an estimate::

   before: registers 277.1 to 355.2 ps (spread 78.2), ungated mean 322.9, group means 280.8 to 350.4
   after balancing (80 delay cells, 1 removed): registers 305.1 to 343.9 ps (spread 38.8), ungated mean 322.9, group means 317.2 to 335.4
   groups more than 10 ps off: 5

The five groups left late (333 to 335 ps) are already at ICGx5, and the
latest register, 343.9 ps, is an ungated one. Built into the flow after the
route, with the new cells placed, routed and extracted and the timing
repaired after it, this would halve the lane's share of the whole design's
skew. It is the plan for the next build; it was not run in the flow.

The balance as an ECO step
--------------------------

``flow/common/clock_balance.tcl`` holds the same steps as procedures, and an
ECO round calls them before its repairs when its level sets
``eco_clock_balance`` (no level does yet). Run
``lane_clock_balance_place_1`` loaded the lane's first-round database of run
``detector_lane_eco_10`` with sign-off's parasitics at SS and FF, as the
second round does, called the balance, and legalized::

   BALANCE target 338.8 ps, spread 86.4 to 42.0 ps, gated means 332.6 to 356.9 ps, 70 delay cells added, 1 removed, 36 gates resized

   total displacement        214.5 u
   max displacement            2.4 u

Figures are estimates, as above. The route, the extraction and the timing
repairs after it were not run, so its effect on the lane's slack and on the
whole design's skew is not known yet.
