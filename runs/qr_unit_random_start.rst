QR engine unit bench from a random start state
==============================================

The QR engine's unit bench (``tests/unit/qr_engine/run.sh``) ran with
Verilator's default start state, in which every flop is zero. We built it
with ``--x-assign unique --x-initial unique`` and ran every test with
``+verilator+rand+reset+2``, so that every flop starts from a random value as
after power-up.

On the RTL of 872b23e all five runs failed, each on the first few tones::

   BENCH FAIL at cycle 122: case 0 column 0: got 00000000049af9c21023e0fdffafc3ae expected 00000000049ad010012ecae33b8fc3ae
   BENCH FAIL at cycle 138: case 1 column 0: got fff000000fa300000000000000018bbe expected fa50420c1fa318b6df7c42e7bae18bbe
   BENCH FAIL at cycle 154: case 2 column 0: got 0010050009d5000afdc7e08ab9f11fed expected 0010050009d5000afdc7e0cdc5b11fed
   1660 beats of 415 tones checked, 6 errors

The fault showed first when the delay lines were changed to hold every other
stage inverted, because their zero start became a start of ones.

Cause
-----

The step, column and row tags that steer ``qr_pivot``, the projection units
and the record writes travel with the data through delay lines that have no
reset. A stale tag with step 0 and row 3 writes the step's scale, a stale
``sum_done`` writes the projection hold, and a stale ``g_step`` or
``term_valid`` writes a record. The first tones after a reset meet those
stale tags before the stream has replaced them. Once the stream has run
through every line, each tag is well formed, because the stream produces
tags from the phase counter in every cycle, with or without a tone.

Fix
---

The engine launches no tone for 128 cycles after reset (``settled`` in
``qr_engine.sv``), which is longer than a tone's 104 cycles from launch to
its last beat. The unit bench now always starts from random values, with
seeds 1 to 5 for its five runs.

============================ =================== ======================
RTL                          zero start          random start
============================ =================== ======================
872b23e                      5 of 5              0 of 5
0e76bca (launch wait)        5 of 5              5 of 5
============================ =================== ======================

The lone-tone latency of the ``sparse`` run is 103 to 118 cycles from the
last estimate beat to the first factor beat. Its first tone now waits for
the end of the 128 cycles and reads 236.

Not checked: a reset shorter than the top's reset pipeline, which the top
never gives.
