Lane ECO, third round replayed on the clean build's second round
================================================================

Runs ``eco_round3_replay_1`` to ``eco_round3_replay_3``: the lane's third ECO
round (``flow/common/eco.tcl`` with ``ECO_ROUND=3``, twelve threads) run again
in a scratch folder on the second round's database of run
``signoff_clean_build_2`` (``6_3_eco.odb``) and on sign-off's extraction of it,
the same inputs as that build's third round. Beside them, run
``clean_build_2_lane_drc`` is sign-off's DRC and routing checks on that
build's final lane, the one that kept 343 router markers.

What the third round found
--------------------------

On sign-off's parasitics of the second round's routes the lane reads setup
+5.8 ps at SS, hold +0.2 ps at FF, and six pins over the 320 ps slew limit::

   g_column[1].u_column.pending_data_n[57]_reg/D  320.00  718.44 -398.44 (VIOLATED)
   g_column[0].u_column.pending_data_n[57]_reg/D  320.00  716.43 -396.43 (VIOLATED)
   g_column[1].u_column.pending_data_n[91]_reg/D  320.00  588.20 -268.20 (VIOLATED)
   g_column[0].u_column.pending_data_n[91]_reg/D  320.00  582.18 -262.18 (VIOLATED)
   wire5992/A                            320.00  439.29 -119.29 (VIOLATED)
   _75715_/A                             320.00  351.35  -31.35 (VIOLATED)

Their nets were laid again by the second round, which routes every signal
net from the incremental global route's guides, and the router sent them up
to 88 um beyond their pins (net ``net2461``: driver at (77.7, 110.7), loads
between x = 26 and 74 um, route guides up to y = 199.5 um). The design repair
measures a net by the Steiner tree of its pins and does not see the detour.
The third round repaired hold alone and so passed them on.

Its detailed route, with no net changed, began at 703 markers and ended at
343. The route on the same database reproduced this:

- ``eco_round3_replay_1`` (slew repair and detour repeaters added to the
  round, clock rules as before): 6 cells added, 40 nets routed again, two
  DRT-1231 stops on scan-enable pins that the retry loop handled, then 353
  markers from pass 4 to pass 64 (340 metal spacing, 6 shorts, 6 end-of-line
  keep-out, 1 cut spacing). 236 name a root net of the tree (``clknet_0_*``),
  which the tree stage gives double spacing, beside a supply rail (170 name
  ``VDD`` or ``VSS``) or a signal wire, on M1 and M2. The nets that the
  markers named then lost their wires and were routed again: 354 markers from
  the fourth pass on. The run was stopped there.
- ``clean_build_2_lane_drc``: ``signoff run signoff/detector_lane.toml --only
  drc,routing`` on the clean build's final lane with its 343 router markers::

     PASS  routing      6 of 6 items passed, 436 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
     PASS  drc          3 of 3 items passed, 1528 s
           note: the deck ran on 80 of the die's 399 windows; --seed draws others

  Sign-off holds the root nets to the LEF's spacing, and its deck found no
  marker in the windows that it drew. The markers are the router's double
  spacing, which it cannot clear beside fixed pins and rails.
- ``eco_round3_replay_2`` (as replay 1, with the clock nets' non-default rule
  taken off before the route, 197 nets)::

     eco: before max_slew_violations 6
     eco: detour repeaters 4
     eco: cells swapped to SLVT on setup paths 0
     eco: cells added 6, resized 0, nets rerouted 40
     eco: non-default rule taken off 197 nets
     eco: DRT-1231 on g_column\[0\].u_column.pending_data_n\[66\]_reg/SE, net scan_enable_0_453_454 routed again
     eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

  The route went 638, 15, 0 markers in three passes. The final stage on it
  (the flow's extraction, ``6_final_summary.txt``) reads setup +5.8 ps at SS,
  hold +11.2 ps at SS and +0.2 ps at FF, 0 slew and 0 load pins.

Changes to the flow
-------------------

- ``eco_slew_repair``: a hold-only round repairs slew and load where they
  fail on sign-off's parasitics, and puts its repeaters on detours. The lane's
  third round sets it.
- ``eco_clock_ndr_off``: the nets' non-default rules are taken off before
  the detailed route, so the router judges the kept clock wires as sign-off
  does. The lane's second and third rounds set it.
- ``eco_hold_trigger``: the lane's third round repairs hold where it is
  under 3 ps, not only where it fails, since +0.2 ps at FF leaves no room
  for the flat run.
- A round that changes no net keeps every route and runs no detailed route.
- A route that ends with markers has the nets they name routed again, up to
  two times.
- ``make signoff`` runs the partitions' sign-off alongside the top's build.

``eco_round3_replay_3`` ran the round with the lane's settings as committed
(all of the above)::

   eco: before max_slew_violations 6
   eco: detour repeaters 4
   eco: cells swapped to SLVT on setup paths 0
   eco: cells added 8, resized 0, nets rerouted 46
   eco: non-default rule taken off 197 nets
   eco: DRT-1231 on g_column\[0\].u_column.pending_data_n\[66\]_reg/SE, net scan_enable_0_453_454 routed again
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0

The hold repair found two endpoints under 3 ps and added two buffers. The
final stage on it reads::

   wns_ps 5.8
   hold_ss_ps 11.2
   hold_ff_ps 6.5
   max_slew_violations 0
   max_capacitance_violations 0

The round's own "after" lines (hold -14.3 ps at FF) rest on the global
route's estimate for every net and are not a measure; the final stage's
extraction is. Sign-off was not run on the replays, whose databases lie in a
scratch folder: the next clean build (``signoff_clean_build_3``) runs these
rounds from the start.
