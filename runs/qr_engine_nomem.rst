QR engine: register names that pair with the RTL
================================================

The whole sign-off run of the QR engine after its setup ECO (run
``qr_engine_signoff_3``) was open only on the rtl check. Yosys inferred
memories from the register arrays of the RTL (delay-line stages, the
multipliers' carry-save words, the product arrays), and the memory passes of
``synth`` widened them into words before ``memory_map``. The flops were then
named by word and flat bit (``u_x_column_delay.stage[0][100]``), while
sign-off's reading of the RTL, which maps the same memories without widening
them, has ``stage[10][0]``. 1,499 of 9,218 registers failed.

We took the QR engine from synthesis to the detailed route again with a
changed elaboration in ``flow/common/synth.tcl``, four threads, and ran the
rtl check on the placed database before the route
(``signoff run signoff/qr_engine.toml --only rtl -D
database=build/qr_engine/4_place.odb``).

First attempt: no implicit memories
-----------------------------------

With ``read_slang --no-implicit-memories`` no array becomes a memory, and
slang keeps each array as one flat vector (run ``qr_engine_nomem_place_1``).
The rtl check improved from 1,499 to 56 failing registers::

   OPEN  rtl          4 of 5 items passed, 164 s
     fail registers: 56 of 10087 registers' next states differ from the RTL:
     buffer_full[0], buffer_full[1], buffer_tag[0], buffer_tag[1], est_credit and 51 more
     note: 22 registers of the RTL have no partner: u_term.biased[3], ...
     note: 4 registers of the final netlist have no partner: u_first.u_ii.saved_sum[49]_reg, ...

The 22 registers that differ are the frame schedule and input buffer of
``qr_engine`` (``frame_live``, ``frame_tag``, ``buffer_tag`` and the
registers that they feed). A small test showed the cause. Slang stores
element 0 of an unpacked array ``logic s [3]`` in the top bit of the flat
vector, so the flop of ``s[0]`` is named ``s[2]_reg``. For a one-bit array
that name is also the name of an RTL element in sign-off's reading, and the
check pairs each flop with its mirror element. The remaining 34 were
partnerless carry-save and product bits of the same kind.

Fix: arrays mapped by element before synthesis
----------------------------------------------

The elaboration now runs ``memory_collect`` and ``memory_map`` right after
``read_slang``, without the option. Every array that Yosys infers as a
memory is turned into one register per element before the memory passes of
``synth`` can widen it, exactly as sign-off reads the RTL, so the flops keep
the element names (``u_pivot.u_column_delay.stage[0][10]_reg``). The
function is unchanged. Run ``qr_engine_nomem_place_2``::

   FAIL  rtl          6 of 7 items passed, 246 s
     fail pending/*: nothing fails under the pending row qr_engine:rtl: remove the row
     note: not a full proof: 33 of 28519 compare points rest on 20000 random cycles
     (u_pivot.deviation[0], u_pivot.deviation[10], u_pivot.deviation[11] and 30 more)

The only failure is the pending row, which the run answers. The detector
lane has no array that Yosys infers as a memory. Its synthesized netlist
with the new elaboration is byte-identical to the one of main
(md5 ``b64c4ece``), in a stand-alone synthesis into the build folder.

Back end
--------

========================================= ================== ==================
figure                                    ``qr_engine_       ``qr_engine_
                                          route_2``          nomem_*_2``
========================================= ================== ==================
synthesized cells (sign-off size)         41,839             41,964
rtl check, registers failing              1,499 of 9,218     0 (placed)
placed WNS / TNS at SS                    -26.3 / -2,527.5   -16.1 / -111.2 ps
after the tree, WNS / hold at FF          -3.9 / +9.0 ps     -2.5 / +7.9 ps
clock insertion after the tree, mean      292.0 ps           293.0 ps
hold buffers, share of cell area          1.60%              1.58%
global route WNS / TNS at SS              -32.9 / -5,698.9   -37.5 / -9,296.1
detailed route markers                    0                  0
routed setup at SS on sign-off SPEF       -8.7 ps, 6 ends    -10.7 ps, 74 ends
routed TNS at SS                          -22.9 ps           -599.4 ps
========================================= ================== ==================

The detailed route took 2,523 s and peaked at 14.4 GB.

The ECO stage extracted the filled database with sign-off and found 74
endpoints failing setup at SS. Its setup repair stopped in the first pass::

   [INFO RSZ-0094] Found 74 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_pivot.energy\[31\]_reg/QN
   [WARNING RSZ-0075] makeBufferedNet failed for driver lender_second_reg/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_first.u_iq.saved_sum\[0\]\[7\]_reg/QN' and net '_06851_' at grid (55005, 52725):
   found route to 1 pins, expected 3

The rebuffering move builds its trees from the incremental global route,
which has no route to every pin of this net. The same session with
``-skip_buffering`` added to ``repair_timing``, stopped after the repair
and saving nothing (run ``qr_engine_nomem_eco_trial``), resized 61 cells
(54 to a faster flavour, 7 to a larger drive) and swapped the pins of 2,
which took the worst slack to +10.0 ps with the repaired nets estimated::

   [INFO RSZ-0051] Resized 61 instances: 7 up, 0 up match, 0 down, 54 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.

The stage script is shared by both partitions and a level cannot set its
repair options, so the stage was not run with that change, and the QR
engine has no final database, SPEF or GDS from this netlist.

Sign-off on the filled routed database
--------------------------------------

The rtl and slack checks on the filled database (run
``qr_engine_nomem_fill_check``)::

   FAIL  slack        29 of 30 items passed, 152 s
     fail setup/func/SS: -0.010716 ns (at least 0), u_pivot.energy[31]_reg/QN
     to u_pivot.seed_square[22]_reg/D; 18 of 17999 endpoints miss, by 0.08078 ns in all
   FAIL  rtl          6 of 7 items passed, 276 s
     fail pending/*: nothing fails under the pending row qr_engine:rtl: remove the row
   figures: period_ns=0.941 setup_slack_ns=-0.010716 hold_slack_ns=0.002924

The register correspondence holds on the routed netlist with its hold and
tree buffers. Hold is met at +2.9 ps at the worst corner before any ECO.

Clock insertion
---------------

On the final database of ``qr_engine_route_3`` we read the clock arrivals
at SS twice, once on placement-estimated wires as the tree stage sees them
and once on the extracted SPEF:

============================================ ============ ============
point                                        estimated    extracted
============================================ ============ ============
output of the last root delay buffer         115.7 ps     109.1 ps
input of the tree's root buffer              129.9 ps     121.0 ps
output of the tree's root buffer             164.9 ps     152.0 ps
mean of the 9,019 sinks                      292.0 ps     272.8 ps
============================================ ============ ============

Two thirds of the 19.3 ps lie in the last delay buffer and the long wire to
the root buffer, the rest below the root. The chain steps by 24.3 ps, and
the loop stops within half a step of the target on the estimate. The
target and the count of sinks outside the window share one setting in the
tree and in the reports, so no setting of the QR engine alone can aim the
chain higher without moving the target of its reports. The root chain needs
a correction for extracted wires in the tree stage, and it is left open.

Not done
--------

- The whole sign-off run on the filled database (run
  ``qr_engine_nomem_fill_signoff``) passed 21 checks, equiv, gatesim (24 of
  24), routing, electrical, clocks, power (27.8 mW) and IR drop among them,
  and failed on slack, on drc and lvs (no GDS) and on record.
- No ECO, final database, GDS or views of this netlist. ``--record`` was not
  run, so ``runs/signoff.csv`` keeps the
  figures of ``qr_engine_route_3``, which stay the QR engine's last complete
  run.
- The rtl check was run on the placed database and on the filled routed
  database (below), not on a final one.
