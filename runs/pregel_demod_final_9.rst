Top built again on the lane's final views
=========================================

``make top-gds TOP_THREADS=8`` in the closure build folder at commit 3888268
(the design of 6ea92dc), on the lane's views of run ``detector_lane_eco_10``
and the QR engine's of run ``qr_engine_final_3``. The lane's abstract had
changed, so ``make`` ran every stage again from the floorplan. Three other
runs shared the machine: the lane's sign-off, the own scripts and a CI dry
run.

Stage times: floorplan 1 s, power grid 3 s, placement 103 s, tree 712 s,
global route 278 s, detailed route 2,283 s (0 markers), fill 24 s, ECO
2,018 s (0 markers), final 72 s, GDS 145 s.

- Placement: 41 corner repeaters, as in run ``pregel_demod_final_8``.
- ECO: 60 cells added, 36 resized, 292 nets routed again. Setup went from
  -26.9 to +1.0 ps at SS and hold at FF from -2.5 to +4.9 ps (final stage's
  extraction).

No full sign-off run was made of this database. A partial run,
``signoff run signoff/pregel_demod.toml --only
lvs,macros,parasitics,slack,electrical,levels -j 12 --out
build/signoff/pregel_demod.final9``, gave::

   PASS  lvs          7 of 7 items passed, 637 s
   PASS  parasitics   3 of 3 items passed, 884 s
   PASS  electrical   13 of 13 items passed, 884 s
   PASS  slack        36 of 36 items passed, 885 s
   PASS  macros       15 of 15 items passed, 976 s
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row pregel_demod:levels: remove the row
   figures: period_ns=0.941 setup_slack_ns=0.001041 hold_slack_ns=0.005542

LVS and the check of the partition views pass on the lane's final views. Setup
is +1.0 ps at SS and hold +5.5 ps, and no pin breaks the slew limit. Both
partitions' own runs pass, so the ``pregel_demod:levels`` row was removed.

Full sign-off run
-----------------

``signoff run signoff/pregel_demod.toml -j 8`` on the same database, in a
later session (summary lines in ``pregel_demod_final_9_signoff.txt``)::

   PASS  drc          3 of 3 items passed, 3305 s
   OPEN  ir           0 of 2 items passed, 1551 s
           fail drop/VDD: 2.6469 % (at most 1.2), 18.5 mV at u_lane3 (460.388, 105.864)
           fail drop/VSS: 4.3187 % (at most 1.2), 30.2 mV at u_lane3 (460.58, 105.864)
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN pregel_demod (not signed off): 28 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, faults

Every check but IR and the record passes. DRC runs 258 rules on the GDS with
the SRAMs streamed as empty cells and finds no marker. The worst slew is
268.3 ps at SS (``wire1157/A``), the worst hold at SS is +38.7 ps
(``u_qr/fq_data[91]`` into the factor bus) and the port registers' skew is
30.4 ps at SS against 47.1 ps.

The IR check reads what it read on run ``pregel_demod_final_7`` (2.65% and
4.32%), with each lane's whole current at the middle of its M5 pins. The
``signoff/pending`` row stays a ``tool:`` row.

Record
------

``signoff run signoff/pregel_demod.toml --record -j 4``, after the
``pregel_demod:record`` row was removed (summary lines in
``pregel_demod_final_9_record.txt``)::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pregel_demod (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check gave the figures of the run before. The top's verdict is now
SIGNOFF OPEN on the IR check alone.

Release run
-----------

``signoff run signoff/pregel_demod.toml --release -j 4`` on the same
database, after the record (summary lines in ``pregel_demod_release_2.txt``)::

   FAIL  ir           0 of 2 items passed, 2363 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL pregel_demod (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars let no pending row stand, so the IR check fails here and the
top is not released as signed off. Every other check passes, and the record
matches the figures written in the run before.
