Hand-off views of every level
=============================

``make handoff TOP_THREADS=2`` at commit 1abbee0, on two cores (``taskset``),
on the final databases of run ``signoff_clean_build_1``. Until then the target
wrote the partitions' views only. It now writes the top's views too, from
``build/pregel_demod/6_final.odb`` and its SPEF, with each corner's model
reading the partitions' models of the same corner, and then reads every
level's views back with ``make handoff-check``. Every view stamp was removed
first, so that every view session ran. Every stage before the views said
``inputs unchanged``, and the target took 5 min 32 s.

The partitions' SDC is now written by ``flow/common/view_sdc.tcl`` in make, so
their view sessions ran again. Their six models and two abstracts came out
byte for byte as before (same md5), so the top's stages, which list the
partition models among their inputs, stayed unchanged.

============== ========== ======= ======= =======
level          abstract   SS      TT      FF
============== ========== ======= ======= =======
detector_lane  11 s       35 s    32 s    33 s
qr_engine      10 s       29 s    31 s    30 s
pregel_demod   14 s       30 s    32 s    31 s
============== ========== ======= ======= =======

The top's SS session peaked at 1.9 GB resident (measured once outside make,
on the same inputs, with the same model).

What is written
---------------

Every level gets the same set of files in ``build/views/LEVEL``:

================================== =============================================
file                               content
================================== =============================================
``LEVEL.lef``                      abstract, every used layer blocked whole
``LEVEL_ss.lib`` and TT, FF        timing model, one corner a session
``LEVEL.v``                        final netlist
``LEVEL_ss.spef`` and TT, FF       final SPEF (the kit has one RC set)
``LEVEL_func.sdc``                 the level's SDC, then ``signoff_func.sdc``
``LEVEL_shift.sdc``                the level's shift SDC, then ``signoff_shift.sdc``
``LEVEL.gds``                      final GDS
================================== =============================================

Every SDC is handed off without its driving cell, and the models are written
from the functional SDC without the case analysis of sign-off, so that the
scan arcs stay in the model. The former ``LEVEL.sdc`` of the partitions is
replaced by ``LEVEL_func.sdc``. With the derates removed from the top's SDC,
the SS model gave the same arc values (``hest_ready`` 716.9 ps at 1.44 fF), so
the derates do not enter the models.

The top's abstract has 461 signal pins, each on the outline: 260 on M4 on the
west edge, 66 on M4 on the east, 134 on M5 on the south, and ``clk`` on M7 on
the south. VDD has 105 straps on M7 and VSS 106. OBS blocks M1 to M7 over the
whole die.

Check
-----

``scripts/check_views.tcl`` runs once for each level and corner. It reads the
abstract with the kit's technology LEF, compares its pins with the netlist's
port declarations and the model's pins by name, instantiates the model in a
one-cell design with a propagated clock at 4 fF, and checks the SPEF header,
the GDS's first and last records and both SDC files. The FF session fails
unless the clock-to-output is faster than at TT and SS::

   PASS views detector_lane SS: 355 signal pins on the outline and 2 supply pins on M5 in LEF, Liberty and netlist, clk to fac_ack rise 564.5 ps
   PASS views detector_lane TT: 355 signal pins on the outline and 2 supply pins on M5 in LEF, Liberty and netlist, clk to fac_ack rise 422.5 ps
   PASS views detector_lane FF: 355 signal pins on the outline and 2 supply pins on M5 in LEF, Liberty and netlist, clk to fac_ack rise 342.0 ps (against 422.5 ps at TT, 564.5 ps at SS)
   PASS views qr_engine SS: 297 signal pins on the outline and 2 supply pins on M5 in LEF, Liberty and netlist, clk to est_credit rise 420.0 ps
   PASS views qr_engine TT: 297 signal pins on the outline and 2 supply pins on M5 in LEF, Liberty and netlist, clk to est_credit rise 307.4 ps
   PASS views qr_engine FF: 297 signal pins on the outline and 2 supply pins on M5 in LEF, Liberty and netlist, clk to est_credit rise 243.3 ps (against 307.4 ps at TT, 420.0 ps at SS)
   PASS views pregel_demod SS: 461 signal pins on the outline and 2 supply pins on M7 in LEF, Liberty and netlist, clk to hest_ready rise 726.7 ps
   PASS views pregel_demod TT: 461 signal pins on the outline and 2 supply pins on M7 in LEF, Liberty and netlist, clk to hest_ready rise 537.6 ps
   PASS views pregel_demod FF: 461 signal pins on the outline and 2 supply pins on M7 in LEF, Liberty and netlist, clk to hest_ready rise 430.6 ps (against 537.6 ps at TT, 726.7 ps at SS)

The clock-to-output figures include each level's clock insertion. With an
ideal clock the timer leaves out a model's clock tree path, which gave 561.1
ps for the top at SS (165.6 ps less) and 111.7 ps for the QR engine in a first
version of the check, so the check propagates the clock.

Bad inputs
----------

The check was run on a scratch copy of the top's views with one file spoiled
at a time. Each run ended with exit status 1::

   truncated SS model (150,000 of 319,754 bytes)
   [ERROR STA-1866] .../pregel_demod_ss.lib line 5457, unterminated string constant
   shift SDC removed
   FAIL views pregel_demod_shift.sdc: .../pregel_demod_shift.sdc is missing or empty
   abstract cut at line 5,000
   [ERROR ODB-0292] LEF data from .../pregel_demod.lef is discarded due to errors
   supply straps moved from M7 to M6
   FAIL views pregel_demod.lef: supply pin VSS has no shape on M7
   apb_paddr[0] moved 1 um into the die
   FAIL views pregel_demod.lef: pin apb_paddr[0] is not on the outline
   SS model renamed as the FF model
   FAIL views pregel_demod_ff.lib: clk to hest_ready 726.683411 ps, not faster than 537.609985 ps at TT
   GDS cut at 1 MB
   FAIL views pregel_demod.gds: no GDS header or no ENDLIB at the end
   QR engine's netlist in place of the top's
   FAIL views pregel_demod.v: 297 ports, 461 LEF signal pins, names differ

With the QR engine's TT SPEF moved away, ``make handoff-check`` stopped at that
session with exit status 2::

   FAIL views qr_engine_tt.spef: build/views/qr_engine/qr_engine_tt.spef is missing or empty
   handoff-check: qr_engine tt failed, see build/qr_engine/7_views_check_tt.log

Open
----

- The top's model gives its ``clk`` pin clock tree paths of 153.8 ps (min) and
  165.6 ps (max) at SS, rise, and 253.5 ps (min) and 123.3 ps (max) at FF.
  ``report_clock_latency`` in a session with the same inputs gives 372.7 ps
  (``u_lane2``, 146.1 ps to its pin and 226.6 ps inside) to 512.9 ps (a top
  register) at SS. The SS arcs are near the pin-to-tap delay and leave out the
  insertion below the taps, and the FF pair is inverted. The data arcs carry the
  whole insertion, but a clock tree tool that reads the top's insertion from
  those two arcs will take it too short. The cause inside
  ``write_timing_model`` was not looked into, and the partitions' clock tree
  paths (226.6 to 337.2 ps for the lane, 269.0 to 308.3 ps for the QR engine,
  at SS) were not compared with their trees.
- The supply pins of the top also hold short M1, M2 and M6 pieces where the
  grid meets the west and east die edges (about 1,580 on M1, as many on M2
  and 158 on M6 a net), as in the final DEF's pins. The OBS on M7 covers the
  M7 straps, as the partitions' OBS covers their M5 pins.
- Every SDC sources the sign-off command's ``sdc.tcl`` for its mean clock
  arrival, so chip integration needs that file too.
- The netlist, SPEF and SDC are checked only by their declarations and
  headers, and the GDS only by its first and last records. No timer read a
  hand-off SDC against the netlist here, and no layout tool opened the GDS.
- The models' arcs through SRAMs rest on the typical-only SRAM models and are
  estimates. None of the clock-to-output arcs above passes through an SRAM.
