QR engine: setup ECO on the routed database
===========================================

The routed QR engine of run ``qr_engine_route_2`` missed setup at SS by
8.7 ps on 6 of 18,001 endpoints, all from ``u_project_x.product_row[0]``
into the projection's ready values. The ECO stage repaired only hold, slew
and load, so it left the database as it was. We extended the stage
(``flow/common/eco.tcl``) with a setup repair on the routed database and ran
it with ``make -f mk/flow.mk qr_engine-gds`` on two cores, starting from the
filled database of ``qr_engine_route_2``. Every earlier stage was unchanged
and skipped.

The stage now works in two sessions. The first has signoff extract the
filled database (``signoff run signoff/qr_engine.toml --only parasitics -D
database=build/qr_engine/6_1_fill.odb``), so that the repair reads the same
SPEF of each corner as the slack check. The second session removes the
fillers, starts an incremental global route, repairs setup with a 10 ps
margin at SS, repairs hold only where it fails, legalizes with every
unchanged cell locked, destroys the wires of every net of a cell that was
added, resized, moved or rewired, ends the incremental route and routes in
detail, then places the fillers again.

Sign-off parasitics
-------------------

Sign-off's slack check on the database of ``qr_engine_route_2`` (run
``qr_engine_slack_base``) gave the same figures as the flow's final report::

   OPEN  slack  29 of 30 items passed, 203 s
     fail setup/func/SS: -0.008692 ns (at least 0),
     u_project_x.product_row[0]_reg/QN to u_project_x.ready_value[16]_reg/D;
     6 of 18001 endpoints miss, by 0.02289 ns in all

Read into the ECO session, the signoff SPEF gave -8.692 ps at SS and 25
endpoints within the 10 ps margin.

Attempts
--------

``qr_engine_eco_2``
   ``repair_timing -setup`` crashed in its first pass, in the buffer removal
   move on the routed nets::

      [INFO RSZ-0094] Found 25 endpoints with setup violations.
      Signal 11 received
      20# rsz::Resizer::stitchTrees(...)
      23# rsz::UnbufferMove::doMove(sta::Path const*, float)

   Buffer removal is now left out (``-skip_buffer_removal``).

``qr_engine_eco_3``
   Setup repair resized 25 cells (22 to a faster flavour, 3 to a larger
   drive) and swapped the pins of one, which took the worst slack from
   -8.692 to +10.325 ps with the rerouted nets estimated by the global
   route. Hold repair up to the 10 ps margin then put 148 buffers on scan
   paths at FF, where the worst hold was +6.0 ps. The router's third pass
   stopped after 45 minutes::

      [INFO DRT-0199]   Number of violations = 42.
      [ERROR DRT-1231] Pin u_project_y.projection\[31\]_reg/SI does not have access point

   Hold is now repaired only where it fails, and the stage reads the pins
   of such errors from the router's own messages, destroys their nets' wires
   and routes again.

``qr_engine_eco_4``
   Stopped by hand before the route. The pin swap changed the connections
   of a cell that kept its master and place, so its nets kept their wires on
   the old pins. The stage now compares each cell's connections too, and
   also reroutes the nets that a changed cell was on before the round.

``qr_engine_route_3``
   The same 25 resized cells and one pin swap, no hold buffer. The router's
   third pass stopped again with ``DRT-1231``, on the same pin as before,
   after 47 minutes (12 in pin access, 18 and 17 in the first two passes)::

      [INFO DRT-0199]   Number of violations = 27.
      [ERROR DRT-1231] Pin u_project_y.projection\[31\]_reg/SI does not have access point

   Its net's wires were destroyed and the route ran again, and stopped the
   same way on another scan input that the round had not touched::

      [INFO DRT-0199]   Number of violations = 54.
      [ERROR DRT-1231] Pin u_project_x.sum_row\[1\]_reg/SI does not have access point

   The third route started at 05:52 with both nets destroyed.

Register correspondence
-----------------------

The rtl check on the database of ``qr_engine_route_2`` (run
``qr_engine_rtl_1``) found 1,499 of 9,218 registers failing, with 902
registers of the RTL and 729 of the netlist without a partner::

   fail registers: 1499 of 9218 registers' next states differ from the RTL
   note: 902 registers of the RTL have no partner: lender[1][0], u_term.biased[3], ...
   note: 729 registers of the final netlist have no partner: _72881_,
   u_pivot.u_column_delay.stage[0][110]_reg, ...

Most of the partnerless registers are the delay lines' stages. Yosys maps
each register array as a memory and widens it into words, so the netlist
names a stage flip-flop by word and flat bit (``u_x_column_delay.stage[0][100]``)
where the RTL reading has ``stage[10][0]``. A stand-alone synthesis of the
multiplier shows the same for its carry-save words (``saved_carry[0][38]``
for bit 8 of the second slice). The rest are equal registers that
synthesis merged under the other name (``stream_row`` kept as
``product_row``) and carry-save bits merged or dropped as constant.

As a trial, the 902 registers were listed under ``[[retimed]]`` (run
``qr_engine_rtl_2``). That left 987 of 9,830 registers failing, in the
multipliers' carry-save words and the products that they feed::

   fail registers: 987 of 9830 registers' next states differ from the RTL

The listing was not kept: it takes many registers out of the proof and
still fails. Names that pair need a netlist whose register arrays are not
widened, and a new run to GDS with it.

Results
-------

========================================= ================== ==================
figure                                    ``qr_engine_       ``qr_engine_
                                          route_2``          route_3``
========================================= ================== ==================
setup WNS at SS (sign-off parasitics)     -8.7 ps            +10.3 ps (repair
                                                             estimate)
endpoints failing setup at SS             6                  0 (estimate)
hold WNS at FF                            +6.0 ps            not routed
cells changed by the ECO                                     25 resized, 1 pin
                                                             swap
========================================= ================== ==================

The after figures rest on the global route's estimate of the rerouted nets
and are not signed off, because no attempt has finished its detailed route.

Not done
--------

- Sign-off was not run on an ECO database, so ``signoff/pending`` keeps the
  slack row at the figures of ``qr_engine_route_2``.
- Views, gate-level runs and ``--record`` wait for a finished ECO.
