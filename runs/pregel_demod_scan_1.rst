Top scan chains
===============

The top's own 4,596 flops are now swapped for ``SDFH`` after the floorplan and
stitched by location after global placement, with the partitions' scripts.
Each flop is put in the group of the clock port that it is reached from
through buffers and clock gates, so no chain mixes ``clk`` and ``pclk``:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - first flop
     - last flop
   * - 20
     - ``clk``
     - 1,444
     - ``u_channel_lane3.return_data[50]``
     - ``u_order_queue.entries[53][0]``
   * - 21
     - ``clk``
     - 1,443
     - ``u_order_queue.entries[44][3]``
     - ``u_merger.g_lane[1].u_fifo.beats[255]``
   * - 22
     - ``clk``
     - 1,444
     - ``u_merger.g_lane[1].u_fifo.beats[436]``
     - ``u_channel_lane1.return_data[7]``
   * - 23
     - ``pclk``
     - 265
     - ``u_apb.push_data[34]``
     - ``u_apb.paddr_q[6]``

No chain ends on a synchronizer's first stage (``meta``). The top's
synthesized netlist names every port bit on its own (``scan_in\[20\]`` in
the database), where the partitions' netlists name a bus, and the first run
of the stitch stopped on it::

  Error: place.tcl, 80 invalid command name "NULL"

The stitch now finds a port bit by either name. Its chain groups are a
setting, and a level that gives none gets the partitions' single group. The
lane's global placement with the extended script wrote the same chain report,
line for line, as main's build of the same synthesized netlist (chains of
2,034, 2,033, 2,034 and 2,033 flops).

Scan shift
----------

``make own-placed-top own-scan-shift-top OWN_STAGE=placed`` wrote the top's
placed netlist from ``build/pregel_demod/3_place.odb`` (interim views of both
partitions) and shifted a random pattern through chains 20 to 23 in Icarus.
The partitions are empty shells there, which no top chain enters, so the run
takes under a minute::

  traced 4596 of 4596 scan flops on 4 of 4 chains
  PASS chain 20: 1444 flops, 200 bits out as shifted in
  PASS chain 21: 1443 flops, 201 bits out as shifted in
  PASS chain 22: 1444 flops, 200 bits out as shifted in
  PASS chain 23: 265 flops, 1379 bits out as shifted in
  PASS scan shift: 4 of 4 chains shift 1644 cycles with scan_en high, 4596 of 4596 scan flops traced

Two doctored copies of that netlist (``build/own/bad``, not kept) broke chain
21 at its first flop, ``u_order_queue.entries[44][3]``. With its ``SI`` tied
low the trace stops and nothing is simulated, exit status 1::

  chain 21 forks or ends after 0 flops (0 scan inputs, 0 ports reached)
  1443 scan flops on no chain
  FAIL scan shift: 2 faults in the trace, no simulation

With its ``SE`` tied low the chain is still wired, and the simulation fails
it, exit status 1::

  FAIL chain 21: 201 of 201 bits wrong, 201 unknown, first at cycle 1443; the output matches no shift, traced length 1443
  FAIL scan shift: 3 of 4 chains shift 1644 cycles with scan_en high, 4596 of 4596 scan flops traced

The partitions' use of the script is unchanged. On the QR engine's final
netlist (main's routed database) it traced and shifted all four chains::

  traced 9019 of 9019 scan flops on 4 of 4 chains
  PASS scan shift: 4 of 4 chains shift 2455 cycles with scan_en high, 9019 of 9019 scan flops traced

Not run
-------

- The partitions' 20 chains were not shifted through the top here. Their
  placed netlists are not in this build, and the assembled top takes about
  two hours in Icarus.
- The top's chains were shifted on the placed netlist only. The final
  netlist of the top has not been simulated.
- Shift timing at the top (the ``shift`` mode) has not been run by the
  sign-off command.
