Lane with the boundary hold budget
==================================

``make detector_lane-gds``, ``make detector_lane-views``, ``signoff run
signoff/detector_lane.toml -j 3`` and ``--release -j 2`` in the closure build
folder, twelve threads, beside the QR engine's build. The changes against run
``detector_lane_eco_6``:

- The data inputs take a minimum input delay of 50 ps in both modes
  (``boundary_hold``), which the top delivers in its channel.
- The tree stage moves input port registers onto leaves at the registers'
  mean (``port_register_leaves``).
- The SRAMs are streamed as empty cells.
- A second ECO round was tried and dropped, see below.

Stage times: global placement 513 s, placement 98 s, tree 580 s, global route
198 s, detailed route 2,266 s (0 markers), ECO 3,054 s, final 76 s, GDS 5 s.
The SDC is an input of placement, so the lane was placed again, to the same
area.

Tree and port registers
-----------------------

The budget took 908 hold buffers out of the tree stage (3,511 to 2,603)::

   port registers: 275, 44 moved, arrival 330.2 to 340.8 ps before, 334.1 to 347.5 ps after, register mean 338.1 ps

At the tree the port registers already lay within 11 ps of the mean, and the
move spread them a little wider. Their lateness in run ``detector_lane_eco_6``
came after routing. The final database still has hold buffers in front of
the registers of 277 input ports, 506 in all (1,590 before), because 50 ps
does not cover OCV on both clock paths and the flow's 10 ps margin (the
Specification chapter's derivation now gives about 57 ps).

ECO rounds
----------

The first round, on sign-off's extraction of the filled database::

   eco: before setup_ss_ps -40.1, hold_ss_ps -7.0, hold_ff_ps -24.8, max_slew_violations 118
   eco: cells added 620, resized 124, nets rerouted 4766
   eco: drc_markers 0, antenna_violations 0, unrouted_nets 0
   eco: after setup_ss_ps -35.9, hold_ff_ps -7.6, max_slew_violations 27

The second round repaired on sign-off's extraction of the first round's
routes (149 hold buffers, 16 slew buffers, 47 cells resized) and routed the
touched nets incrementally. The router stopped on DRT-1231 at
``u_constants.g_chain.stage[16]_reg/D`` in its second pass, and the retry then
stayed at 987 violations::

   [INFO DRT-0199]   Number of violations = 1020.
   [INFO DRT-0199]   Number of violations = 988.
   [INFO DRT-0199]   Number of violations = 987.
   [INFO DRT-0199]   Number of violations = 987.

The run was stopped after 38 minutes. As in run ``detector_lane_eco_2``, an
incremental route with the first round's wires in place does not converge on
the lane, so the lane takes one round (``detector_lane_ECO_ROUNDS``) and the
QR engine keeps two.

Sign-off
--------

Excerpt in ``detector_lane_eco_7_signoff.txt``: SIGNOFF OPEN, 26 checks
passed, open on slack, electrical and the record. DRC (1,295 s on the
restreamed GDS before this run, 2,168 s here) and LVS pass with the SRAMs as
empty cells. Power 62.0 mW, IR drop 0.30% against 0.8%, port skew 25.3 ps.

================================ ===================== =====================
figure                           detector_lane_eco_6   this run
================================ ===================== =====================
setup at SS                      -121.8 ps, 67 ends    -6.7 ps, 3 ends
misses at input ports            58                    0
hold at FF                       -9.1 ps, 15 ends      -6.9 ps, 2 ends
data pins over 320 ps slew, SS   17, worst 477.5 ps    25, worst 767.7 ps
hold buffers, final              (not counted)         3,144, 2.61%
utilization, final               56.7%                 56.5%
sinks below the pin, SS          241.7 to 343.1 ps     235.6 to 335.1 ps
================================ ===================== =====================

The setup misses lie inside the lane (``g_column[0].u_column.right_q[7]`` to
``high[17]``), the hold misses on a scan input (``u_soft.value[50]`` to
``u_soft.found[7]/SI``, both modes). The slew misses come from the ECO's clean
route, which lays the nets again after the design repair. A small scripted
ECO on the routed database would take them, but its views would move the
top, whose run followed this one, so it is not done here.
