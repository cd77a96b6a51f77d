Assembled scan shift
====================

We shifted a random pattern through all 24 chains of the assembled top in
Icarus, on the final netlists that exist now:

- the top's final netlist of run ``pregel_demod_close_route``,
- the QR engine's final netlist of run ``qr_engine_tree_1``,
- a lane netlist written from the routed and filled database of run
  ``detector_lane_route_2``, because the lane's ECO stage has not written a
  final netlist yet. The ECO adds hold buffers and resizes cells, so the
  chains keep their flops and order, but the run must be repeated on the
  lane's final netlist.

The lane netlist was written by OpenROAD with the kit's fill, tap and decap
masters left out::

   read_db 6_1_fill.odb
   write_verilog -remove_cells {DECAPx1_ASAP7_75t_R ... TAPCELL_WITH_FILLER_ASAP7_75t_SL} build/detector_lane/6_final.v

Every chain shifts as traced. The chains hold no inverter between flops, so
each chain inverts once per flop, and a chain of odd length gives out the
inverse of its input:

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops each
     - inversions each
     - output
   * - 0 to 15
     - lanes 0 to 3, four chains each
     - 2,597
     - 2,597
     - inverted
   * - 16, 18
     - QR engine
     - 2,255
     - 2,255
     - inverted
   * - 17, 19
     - QR engine
     - 2,254
     - 2,254
     - as shifted in
   * - 20, 22
     - top, ``clk``
     - 1,444
     - 1,444
     - as shifted in
   * - 21
     - top, ``clk``
     - 1,443
     - 1,443
     - inverted
   * - 23
     - top, ``pclk``
     - 265
     - 265
     - inverted

::

   traced 55166 of 55166 scan flops on 24 of 24 chains
   1884917 filler, tap and decap instances left out of the simulation
   simulation 0: chains 0 2 4 6 8 10 12 14 16 17 20 21, 2797 cycles, 16.4 min, exit status 0
   simulation 1: chains 1 3 5 7 9 11 13 15 18 19 22 23, 2797 cycles, 13.2 min, exit status 0
   PASS chain 0: 2597 flops, 2597 inversions, 200 bits out as shifted in
   PASS chain 23: 265 flops, 265 inversions, 2532 bits out as shifted in
   PASS scan shift: 24 of 24 chains shift up to 2797 cycles with scan_en high, 55166 of 55166 scan flops traced, 2 simulations, 17.1 min in all

Run time
--------

The script as it stood took 40.3 minutes on these netlists, in one
simulation with a peak of 8.1 GB while Icarus compiled. The earlier figure of
about two hours was measured on the placed netlists of run
``own_checks_placed``, whose lane chains were 3,835 flops long. We looked at
each part of the run:

- Every shift cycle changes about half of the 55,166 flop outputs, and each
  change is evaluated through the flop's functional fanout, although
  ``scan_en`` keeps it from the next flop. This is where the time goes.
- The kit's cell models carry a timing section in every cell: a specify
  block and, in every flop, up to twenty gates that only form the timing
  checks' conditions from ``D``, ``SE`` and ``SI``. They evaluate
  on every data change. The specify delays are all zero and the bench runs
  no timing check, so ``scripts/cell_models.py`` now leaves the timing
  sections out and connects the checks' delayed inputs straight to the pins.
- The routed top holds 1.69 million filler cells, and with the taps, decaps
  and the QR engine's fillers 1.88 million instances have no function. They
  cost no event but memory: a simulation took 2.8 GB with them and the
  timing sections, and 1.4 GB without either. The script now leaves
  them out of the netlist copy that Icarus reads.
- The chains are split into two simulations of the whole netlist, run at
  once. Each shifts a random pattern into its own chains and holds the other
  chains' ``scan_in`` low, so that their flops settle after the first pass
  and cost nothing more. Every chain is judged in exactly one simulation.
- The bench writes no waveform, the kit's and the SRAMs' models have no
  ``initial`` block, and the 38 SRAM models are one clocked process each. We
  did not measure their share on its own.
- The pattern is the longest chain plus 200 bits, 2,797 cycles. The 200 bits
  are all that the longest chains give out to compare, so they stay.

.. list-table::
   :header-rows: 1

   * - script
     - QR engine alone (2,455 cycles)
     - assembled top (2,797 cycles)
     - peak memory, assembled
   * - before, kit's models with timing, fillers kept, one simulation
     - 4.9 min
     - 40.3 min
     - 8.1 GB
   * - cell functions only, one simulation
     - 2.7 min (fillers kept)
     - 28.6 min (fillers left out)
     - 3.3 GB
   * - cell functions only, fillers left out, two simulations
     - 1.6 min
     - 17.1 min
     - 3.3 GB while compiling, then 1.4 GB in each simulation

The 28.6 minutes come from the doctored run with ``SE`` tied low below, whose
netlist differs from the real one in one pin. The peak memory is that of the
compiler, as reported by ``time -v``.

Broken chains
-------------

Three copies of the QR engine's final netlist were made in ``build/bad`` with
``sed``, each on ``beat_slice[35]_reg``, the 1,128th flop of the QR engine's
chain 1, which is the top's chain 17. Each was run in place of the real QR
engine netlist with the real top and lanes, and each run ended with exit
status 1.

With the flop's ``SI`` tied low (``.SI(1'b0)``) the chain is cut, the trace
stops, and nothing is simulated::

   chain 17 forks or ends after 1127 flops (0 scan inputs, 0 ports reached)
   2254 scan flops on no chain
   FAIL scan shift: 2 faults in the trace, no simulation

With the ``SI`` nets of the flop and of the next one (``beat_slice[29]_reg``)
swapped, the chain skips one flop, which then shifts into itself::

   chain 17: 2253 flops, 0 inverters, 2253 inversions, inverting, from u_qr.terms_2[0][6]_reg to u_qr.head_1[2][59]_reg
   traced 55165 of 55166 scan flops on 24 of 24 chains
     1 scan flops on no chain
   FAIL scan shift: 1 faults in the trace, no simulation

With the flop's ``SE`` tied low the chain is still wired as traced, so the
trace passes. The flop then takes its functional input, which is unknown
after power-up, and the simulation fails chain 17 alone::

   PASS chain 16: 2255 flops, 2255 inversions, 542 bits out as shifted in
   FAIL chain 17: 543 of 543 bits wrong, 543 unknown, first at cycle 2254; the output matches no shift, traced length 2254
   PASS chain 18: 2255 flops, 2255 inversions, 542 bits out as shifted in
   FAIL scan shift: 23 of 24 chains shift up to 2797 cycles with scan_en high, 55166 of 55166 scan flops traced, 1 simulations, 28.6 min in all

The same copy, run on the QR engine alone in two simulations, fails its
chain 1 in the first of them::

   simulation 0: chains 0 1, 2455 cycles, 1.4 min, exit status 0
   simulation 1: chains 2 3, 2455 cycles, 1.4 min, exit status 0
   FAIL chain 1: 201 of 201 bits wrong, 201 unknown, first at cycle 2254; the output matches no shift, traced length 2254
   FAIL scan shift: 3 of 4 chains shift up to 2455 cycles with scan_en high, 9018 of 9018 scan flops traced, 2 simulations, 1.5 min in all

Not run
-------

- The lane's final netlist does not exist yet, so the lanes were simulated
  from their filled database.
- The top's final netlist was routed on the lane's placement views. Its scan
  connections to the lanes are those of the lane's ports, which did not
  change.
- The simulation has no delays, so it shows the chains' order and the scan
  controls, not shift timing. Shift timing belongs to the sign-off command's
  ``shift`` mode, which has not been run on the assembled top.
