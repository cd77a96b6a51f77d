Top IR drop from the chip's contact points
==========================================

Analysis of the routed top of run ``pregel_demod_final_6`` (as rebuilt in run
``signoff_clean_build_1``), with each lane at its own sign-off power of
62.4 mW and the QR engine at 27.8 mW, the top's cells at the workload's
activity and the SRAMs at 2.4 mW each. VDD unless named. These are estimates,
since the SRAM figures rest on typical-only models.

Cause
-----

The sign-off run of ``pregel_demod_final_6`` read 2.28% on VDD and 2.40% on
VSS with every M7 strap held ideal, the worst at the centre of ``u_lane3``:

.. code-block:: text

   u_lane3,VDD,M1,460.3880,105.8640,0.684056
   M5,463.0880,103.7670,M5,463.0880,105.8640,1.552e-03
   M5,463.0880,105.8640,M5,463.0880,109.1670,1.068e-03
   M7-M7 segments in the lane's outline: 7.4e-13 A in all

With M7 ideal, no current flows on M7. Every one of the lane's 35 M5 straps
carries about 2.6 mA towards a single node at the lane's centre height
(105.864 um), where the solver ties the instance's current, from the nearest
M6 crossings 2.1 um below and 3.3 um above. That last piece of 0.12 um M5
drops about 12 mV. The lane draws its current all along its straps through
its own rails, so the node has no counterpart in the layout.

Runs
----

The same solver on the same database, one thread a net, about four minutes a
run. The contact points lie on every M7 strap of the net, at the pitch given,
as a chip's M8 straps would meet them.

========================================= ============ ==================
sources, partition pins                   worst drop   where
========================================= ============ ==================
whole M7 straps, straps whole (sign-off)  15.9 mV      u_lane3 centre
contacts every 43.2 um, straps whole      18.6 mV      u_lane3 centre
contacts every 21.6 um, straps whole      22.0 mV      u_lane1 centre
contacts every 10.8 um, straps whole      17.5 mV      u_lane3 centre
contacts every 43.2 um, lane straps cut   11.5 mV      u_qr centre
contacts every 43.2 um, all straps cut    5.00 mV      top clock buffers
contacts every 86.4 um, all straps cut    6.63 mV      top cells
========================================= ============ ==================

With the straps whole, the figure follows how far the nearest M6 crossing
lies from each strap's middle, not the contact pitch. Once the partitions'
straps are cut into 5.4 um pieces, the lanes' pins read about 1.3 mV and the
worst point moves to the spine's clock buffers. VSS read 4.77 mV at 43.2 um
and 6.91 mV at 86.4 um.

Own check
---------

``make own-ir`` (``scripts/top_ir.tcl``) on the same data, 43.2 um contacts
generated into ``signoff/pregel_demod.sources.toml``, partition straps cut at
the M6 pitch, 4 min 54 s:

.. code-block:: text

   VDD u_lane3: 1.40 mV, 0.20%
   VDD u_qr: 1.41 mV, 0.20%
   VDD worst: 4.97 mV, 0.71% of 0.7 V, clock_part_9 at (284.7960, 295.3800)
   VSS u_qr: 1.71 mV, 0.24%
   VSS worst: 4.99 mV, 0.71% of 0.7 V, clock_part_12 at (234.1440, 274.0500)
   PASS ir: the top's drop is within 1.2% on both nets

Decision
--------

- The chip feeds each net every 43.2 um along every M7 strap. The top's
  sign-off configuration names these points as ``power.sources``.
- The grid stays as it is. Its drop to the partitions' pins is 0.2%, and the
  worst 0.71% lies in the top's own cells.
- The sign-off command's figure keeps the midpoint node, so it stays open as
  a ``tool:`` row, and the own script stands in for it.

Not run: the sign-off ``ir`` check with the contact points on this database,
since the partitions' sign-off runs in the same build folder were made on the
GDS before the SRAM stream change. It runs with the next top.
