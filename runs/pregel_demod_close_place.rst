Top placement with the rx_ready select at the west pin
======================================================

Run ``pregel_demod_real_place`` placed the top on the lane's placement
abstract and the routed QR engine at -50.5 ps (TNS -127.7 ps) at SS with
ideal clocks, against the specification's bar of 5% of the period (-47 ps).
Every figure here rests on the lane's placement views and on the typical-only
SRAM model, so every figure is an estimate.

Cause
-----

The worst path started at the west port register ``u_buffer.rx_valid_ready``
and ended at ``u_buffer.rx_ready``, whose register sits beside the same pin::

  u_buffer.rx_valid_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     90.4
  wire2715 ... wire2709 (7 x BUFx4f_ASAP7_75t_L)            394.2
  _27487_/Y (OR4x1_ASAP7_75t_L)                             447.4
  _27488_/Y (OR5x1_ASAP7_75t_R)                             526.3
  _27489_/Y (OR4x1_ASAP7_75t_R)                             605.9
  _27490_/Y (AND5x1_ASAP7_75t_SL)                           654.3
  wire12 ... wire7 (6 buffers)                              929.9
  u_buffer.rx_ready$_SDFF_PN0_/D                            930.4   slack -50.5

The RTL prepares ``ready_taken`` and ``ready_kept`` in the spine and lets the
beat in the port register select between them at the pin. ABC merged the
select into the occupancy and slot terms and put the port register's copy at
the head of a four-gate chain, whose other inputs all come from the spine.
The placer then put the chain in the spine, so the path crossed the 200 um
between pin and spine twice. The second path (``u_buffer.rx_valid_q`` into the
packet count, -39.3 ps) crosses once, into an increment whose carry-in ABC
took from ``accepted``.

Fix
---

- Synthesis keeps ``u_buffer.ready_taken`` and ``u_buffer.ready_kept`` as nets
  (``setattr -set keep``), so that the select stays a cone of its own (AND4,
  OR3, OAI21, INV).
- Placement holds that cone beside the ``rx_ready`` register through global
  placement, like the port registers. The walk stops at registers, at the two
  kept nets and at any net with more than one load, and the stage stops when
  the select is not found or not held.

The first version of the hold looked only at a pin driven straight from a
register. ``rx_ready`` is driven through an inverter after the register's QN,
so nothing was held, and the gain of that run came from the kept nets alone
(the select placed at x = 216 um, beside the spine). The same run showed that
the port cells of the west pins were set off the die (the inward direction
was taken from a pin x of 0, and the pins sit at 0.042 um) and found their
rows only in legalization. Both were corrected before the final run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure at SS, ideal clocks
     - ``pregel_demod_real_place``
     - ``pregel_demod_close_place_1`` (kept nets)
     - ``pregel_demod_close_place`` (kept nets, select held)
   * - WNS, TNS (ps)
     - -50.5, -127.7
     - -35.2, -49.4
     - -16.5, -25.6
   * - ``rx_ready`` slack (ps)
     - -50.5
     - +7.3
     - +112.2
   * - worst path
     - ``rx_valid_ready`` to ``rx_ready``
     - ``scan_en`` into ``u_lane0``
     - ``rx_valid_q`` to ``u_buffer.symbol[9]``
   * - hold (ps)
     - -7.0
     - -7.0
     - -6.7
   * - design area (um2)
     - 186,382
     - 186,383
     - 186,383

The placed bar is met. The packet count path (-16.5 ps) still crosses from
the pin to the spine into an increment with ``accepted`` at its carry-in,
and ``scan_en`` into the lanes is bounded at the shift period from the tree
on, so neither is repaired here.
