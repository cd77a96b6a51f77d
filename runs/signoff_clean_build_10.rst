Clean build 10
==============

Every level of the present RTL and flow from its sources: ``make -j3
signoff TOP_THREADS=8`` in a clean clone of commit 8aef135 with an empty
build folder, started at 16:32 on a machine without any earlier build. No
file of the clone was changed and no stamp was written by hand while it
ran. Since commit 7f5bd57, at which run ``signoff_clean_build_9`` was
continued, only the top testbench's errors case, the documents and the run
records have changed.

Stage times (wall clock, the two partitions side by side on 12 and 4
threads, the top on 8):

============================ ================ ================ ================
stage                        lane             QR engine        top
============================ ================ ================ ================
synthesis                    77 s             109 s            10 s
global placement, placement  195, 114 s       337, 85 s        107 s
tree                         610 s            204 s            750 s
global route                 248 s            80 s             258 s
detailed route               2,615 s          2,453 s          2,072 s
ECO round 1                  3,260 s          1,626 s          2,398 s
ECO round 2                  1,986 s          272 s
ECO rounds 3, 4              1,210, 1,032 s   copies
slew stage                   1,001 s          267 s
final stage                  100 s            91 s             84 s
============================ ================ ================ ================

Partitions
----------

Both partitions repeated run ``signoff_clean_build_9`` exactly: every ECO
round's summary, the slew stage (lane: 4 pins over a limit, 2 repeaters,
4 nets routed again, 0 markers; QR engine: database unchanged) and every
figure of the final stages are the same. Make's sign-off runs::

   SIGNOFF PASS qr_engine: 27 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS detector_lane: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Lane: setup +9.0 ps at SS and hold +4.2 ps at FF in func, setup +2,871.9 ps
in shift, clock slew 52.9 ps at TT, IR drop 0.34%, power 62.36 mW, 56,238
placed cells and 45,935 logic cells. QR engine: setup +5.8 ps at SS and hold
+5.4 ps at FF in func, setup +2,802.9 ps in shift, clock slew 40.1 ps at TT,
IR drop 0.30%, power 27.83 mW, 44,656 placed cells and 39,422 logic cells.
Every recorded figure of both is within 2%. Excerpts:
``runs/signoff_clean_build_10_lane.txt`` and
``runs/signoff_clean_build_10_qr.txt``.

Top
---

The top's flow ran on the two partitions' views of this build.

- Placement: worst setup -94.5 ps on the ideal clock (TNS -612.1 ps), hold
  +20.7 ps.
- Tree: setup -41.8 ps, hold +10.1 ps.
- Global route: setup +0.7 ps, hold +10.1 ps.
- Detailed route: 0 violations.
- ECO: before it, on sign-off's extraction, setup -21.3 ps at SS (TNS
  -109.8 ps) and hold -4.9 ps at FF; 33 cells added, 122 resized, 418 nets
  routed again, 0 markers; after it setup +7.6 ps at SS, hold +41.9 ps at SS
  and +3.9 ps at FF.
- Final stage, func: setup +7.6 ps at SS, hold +3.9 ps at FF.

Run ``pregel_demod_final_9``, on the layout before the mends, read setup
+1.0 ps at SS and hold +5.5 ps at FF after its ECO.

The top's sign-off run, the own scripts and the top's hand-off views were
still running when the part above was written.

Top sign-off and own scripts (added after the run ended)
--------------------------------------------------------

Make's sign-off of the top (excerpt ``runs/signoff_clean_build_10_top.txt``)::

   OPEN  ir      drop/VDD 2.6616 %, drop/VSS 4.3467 % at u_lane3 (tool: row)
   FAIL  record  13 of 16 items passed: excepted_endpoints 10129 (recorded
                 1026), exceptions 15 (22), timed_endpoints 26414 (21801)
   SIGNOFF FAIL pregel_demod (not signed off): 27 passed; failed: record;
   open: ir

The record was written on the layout before the mends and was not renewed.
Own scripts: scan shift, flat timing (func and shift, SS and FF), hold
buffers, SLVT, power, IR, utilization, channels and coverage pass; the clock
script fails: skew 133.7 ps at SS, 116.2 at TT, 109.0 at FF against 100;
344.6 ps below a tap at SS against 330; below-tap window 129.7 ps at SS
against 50; spread of the trees' means 5.4 ps at SS against 5. Hand-off
views written and read back; taps spread 14.4 ps at SS; port hold passes.
