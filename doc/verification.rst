Verification
============

The top-level testbench ``tb/pregel_demod_tb.sv`` drives ``pregel_demod`` at
its ports only. It was written from the Interface and Arithmetic chapters, and
it takes its stimulus and expected soft bits from the cases that the model
writes into ``tests/cases``. Every soft-bit beat is compared with the model's
bit for bit, and the handshakes, registers and resets are checked against the
Interface chapter. The bench runs on Verilator (``--binary --timing``), from
the project's root, once for each run below.

Testbench
---------

``clk`` takes its period from ``+period_ns`` (0.941 ns by default) and
``pclk`` runs at 10 ns with its first rising edge at 3.3 ns, so the two clocks
drift against each other. One process on the rising edge of ``clk`` drives
``hest_`` and ``rx_`` from the case and checks ``llr_``. The APB master
changes its outputs on the falling edge of ``pclk``.

- A source holds ``valid`` and its beat until the beat is taken. Runs with
  gaps draw them at random, and so is ``llr_ready`` in the backpressure runs.
- Each packet is pushed over APB (``TONES``, ``SYMBOLS``, ``FORMAT``, then
  ``PUSH``). Packet ``p`` is pushed once packet ``p-2`` has left and
  ``STATUS`` shows a free slot, so every push is expected to succeed.
- The scoreboard compares each accepted ``llr_`` beat with ``llr.hex``.
  While ``llr_ready`` is low, ``llr_valid`` and ``llr_data`` must hold.
- A beat may only be taken once the push of its packet has started. After
  the last packet, both sources offer a dummy beat for 64 cycles, which must
  not be taken because no descriptor is pending.
- Every APB transfer must have at least one wait state and complete within
  1,000 ``pclk`` cycles.
- A watchdog ends a run after 80 us (150 us for ``workload`` and
  ``reset_apb``). A run also ends after 40 failures.

A case is a folder of five files, read with ``$readmemh``:

============= ============================================================
file          contents
============= ============================================================
``meta.hex``  packets, estimate beats, vector beats, soft-bit beats, error
              tones, packets with a wrong end-of-packet flag
``desc.hex``  ``TONES``, ``SYMBOLS`` and ``FORMAT`` of each packet
``hest.hex``  estimate beats of all packets, 128 bits each
``rx.hex``    tone vectors of all packets, 128 bits each
``llr.hex``   expected soft-bit beats, 64 bits each
============= ============================================================

The bench holds up to 64 packets, 16,384 estimate and vector beats and 65,536
soft-bit beats, about four times the workload.

Runs
----

====================== =========== =====================================================
plusargs               case        checks
====================== =========== =====================================================
``+test=directed``     directed,   every modulation and stream count (28 packets), beat
                       weak        by beat, with all ports at full rate, then the weak
                                   case below in the same way
``+test=workload``     workload    ``N`` = 1960, two symbols of four 1024-QAM streams,
                                   ``hest_valid`` and ``rx_valid`` offered in every
                                   cycle and ``llr_ready`` high, prints the figure
``+test=n234``         n234        ``N`` = 234, two symbols. The second symbol must take
                                   at most ``16 ceil(N/4)`` cycles, plus 8
``+test=idle``         none        4,000 cycles with no packet: no ready, no soft bits,
                                   no change on any output, ``STATUS`` ready and idle
``+test=backpressure`` directed    random gaps on both sources and random ``llr_ready``,
``+seed=1``                        settings redrawn every 300 cycles, stalls up to 99%
``+test=backtoback``   backtoback  three packets with different descriptors. The third
                                   push fails while ``llr_ready`` holds the first packet
                                   inside, then succeeds once a slot is free. From the
                                   release on, ``llr_ready`` is high in one cycle of ten
                                   at random, so every lane stops after nearly every
                                   beat
``+test=errors``       errors,     no beat taken for 300 cycles before the first push,
                       stale       then error tones, ``INDEX_ERRORS``, ``EOP_ERRORS``,
                                   ``PACKETS``, then the stale case below
``+test=reset_core``   workload,   ``rst_n`` alone in mid-traffic, APB during it, then
                       small       ``rst_n`` across a push, then a clean packet
``+test=reset_apb``    n234, small ``presetn`` alone in mid-traffic, an access in the first
                                   ``pclk`` cycle after it, then ``presetn`` across a
                                   push, each followed by a packet
``+test=reset_both``   workload,   both resets at 40 ns from a random cycle and phase,
                       small       then across a push, then a clean packet
``+test=apb``          small       register map, field checks of ``PUSH``, both slots
                                   full, two packets through both slots
``+test=backpressure`` extremes    the ``backpressure`` run on the extremes case below
``+seed=2``
``+case=extremes``
====================== =========== =====================================================

The extremes case holds ten packets that reach the corners of the search:

- Four packets of far-off centres (estimates of a few LSBs against large
  received values) in four formats. The model sweeps each received vector
  outwards and keeps a tone only where a soft bit is decided by a survivor at
  the metric ceiling of ``2**20 - 1`` or less than ``2**12`` below it. The
  ceiling binds in 62 of the 64 tones, and 61 of them have other soft bits
  than an unbounded metric would give.
- Three packets of heavy noise (-10 to 0 dB) with four streams, where one
  parent's children run deep into the list.
- Three packets of zero-noise ties with four BPSK, QPSK or 16-QAM streams,
  on scaled identity channels with received values on or between grid
  points, so that most selections are decided by the parent number.

The weak case holds six packets whose tones have columns that the
projections of the QR engine leave nearly dependent on the earlier ones, with
a residual energy of 1 to 63 and so an ``S`` of -3 to -1 (Arithmetic chapter,
QR engine, step 6).

- The first packet is one tone of two BPSK streams (``FORMAT`` 0x00000001).
  Column 0 is 60 on all four chains, and column 1 is 61 on chain 0 and 60 on
  the others, so column 1 keeps an energy of 48 and ``S[1]`` is -1. The one
  vector, 121, 120, 120 and 120 with Q parts of 0, is ``H x`` for
  ``x = (+1, +1)``, and its soft bits are -31 and -31.
- Five packets of two, three and four streams have weak columns at positions
  1, 2 and 3, alone or two in a tone, and each position has every ``S`` from
  -3 to -1. Three tones have no weak column. A weak column is an earlier
  column turned by a multiple of 90 degrees and moved by one LSB in one or two
  chains.

The generator checks the first packet's soft bits on the model's factors
directly and checks that every tone of the case gives the same soft bits
through the factor word, so the expected values do not rest on the word's
coding of ``S``.

The stale case holds two sequences of three packets, each of one 16-QAM
stream. In each sequence the first two packets are pushed one after the
other, and the push of the third is repeated for as long as it is refused
with both slots full, so that it is taken within one push (about 70 ns) of
the release of the first packet's slot. A refused push must leave the third packet's beats untaken. Both
sources offer a beat in every cycle and ``llr_ready`` is high.

- In the first sequence the first packet (slot 0, ``N`` = 200, ``FORMAT``
  0x48) has vectors with indices of 200 to 399, the second (slot 1, ``N`` =
  10, ``FORMAT`` 0x08) has only error tones too, and the third (slot 0,
  ``N`` = 200, ``FORMAT`` 0x48) has vectors on tones 0 to 199 in order.
- The second sequence is the same in slots 1, 0 and 1, except that the first
  packet's vectors use tones 0 to 149 (0 to 149, then 0 to 49), so that its
  last beat leaves before the QR engine has finished tones 150 to 199.

The first packet's slot can be released while the QR engine and the lanes
are still working on its factors. The third packet's vectors must still wait
until their lanes have acknowledged the third packet's own factors
(Specification chapter, Data flow, step 5). The run
then checks ``INDEX_ERRORS`` and ``PACKETS`` against their values before the
case.

The errors case holds eleven packets:

- Two packets with vectors whose indices are ``N`` or more, in a four-beat
  and a one-beat format.
- Three packets with a wrong end-of-packet flag: missing on the last vector,
  set early twice and on the last vector as well, and set early and missing
  at the end (with one error tone).
- Six packets of error tones only (``N`` = 8, three symbols, indices 8 to
  31), at 10, 11, 20, 21, 30 and 31 soft bits a tone, on each side of each
  step of the beat count ``ceil(T/10)`` (Interface chapter, Soft bits). The
  merger counts an error tone's zero beats from the format alone, so only
  these packets show the count at its steps. Their vectors leave the symbol
  buffer one every two cycles. At three and four beats a tone the output
  falls behind them, so the order queue takes a push in a cycle in which its
  head leaves while one tone waits behind it, three times in the run (seen
  with a probe on a copy of the RTL, run ``bench_beat_steps_1``).

The workload run prints ``FIGURE cycles_per_tone``, the steady-state cycles
per output tone. It is the time from the last beat of the second symbol's
sixteenth tone to the last beat of its last tone, divided by the 1,944 tones in
between. The first symbol is paced by the QR engine (16 cycles per tone), so
the second symbol is already buffered and the lanes and the merger set the
rate. The specification's goal is at most 4.0, and the run fails above it.
The workload run also gives the switching activity for the full-load power
figure, and the idle run the activity with clocks on and no packet.

Resets
------

Resets are checked at the specification's minimum length of 40 ns, except
where a longer reset is needed to make an access during it.

- The synchronized reset is low after the second rising ``clk`` edge that
  follows the fall of ``rst_n``, and ``hest_ready`` and ``rx_ready`` fall at
  the third. No beat may therefore be taken from the fourth edge on. The
  readies stay low after the release until a push succeeds, because ``rst_n``
  empties both slots. ``llr_valid`` falls at the fourth edge and must be low
  from the fifth, and the beats before that are not compared.
- The power-up reset is judged in the same way, with ``rst_n`` low from time
  zero and the edges counted from the first. Before those edges an output
  may show its random start value, as in the gate-level runs. The hold check
  of ``llr_`` therefore starts at the release, and a beat taken during the
  reset does not count as output of the ``idle`` run. After the release the
  readies must stay low until the first push.
- During ``rst_n``, ``TONES``, ``SYMBOLS`` and ``FORMAT`` keep their values,
  ``PACKETS`` reads 0 with ``apb_pslverr`` and a push fails. After it,
  ``STATUS[1]`` is set and clears when 1 is written to it, and ``PACKETS``
  counts from 0 again.
- During ``presetn``, soft bits must keep leaving, and the packet completes.
  A write to ``TONES`` whose setup phase is in the first ``pclk`` cycle
  after the release must take effect, and the other registers read their
  reset values.
- Across a push, the reset starts at every ``clk`` period (``rst_n`` and
  both) or every half ``pclk`` period (``presetn``) from the setup phase of
  the ``PUSH`` write until 30 ns after the time that an undisturbed push
  takes. The push must complete, and after ``rst_n`` no descriptor may be
  pending. After ``presetn`` alone the push is either taken or not, which
  ``hest_ready`` shows.
- A push that the Interface chapter (Resets) expects to fail once the core
  reset has cleared the slots must complete with ``apb_pslverr``, because its
  descriptor is gone. The check times it by the edge at which ``apb_pready``
  rises, one ``pclk`` period before the transfer completes.
  A packet then follows with the pushed descriptor, so
  a descriptor taken in part would show in its soft bits.
- After each reset test the sources offer the first beats of a clean packet
  before its push, so the first beat is offered in the first cycle in which
  ``hest_ready`` and ``rx_ready`` are high.

Running
-------

``tests/bench/run.sh`` builds the bench with the RTL (``rtl/common``,
``rtl/qr_engine``, ``rtl/detector_lane``, ``rtl/top``) and the SRAM and cell
models in ``tests/models`` into ``build/bench/obj``, then runs the twelve
runs, or those named on its command line::

  tests/bench/run.sh
  tests/bench/run.sh workload reset_core

It prints one line for each run with its time and figure, then the number of
runs that passed and failed. Each run's log is in ``build/bench/logs``. A run
passes when its last line is ``BENCH PASS``. The build fails when a folder has
no RTL. The plusarg ``+cases=DIR`` points the bench at another case folder
and ``+case=NAME`` changes the case of ``backpressure`` and ``reset_apb``.
``BENCH_RTL=DIR`` builds the bench with another RTL folder of the same
layout, and ``BENCH_BUILD=DIR`` moves the build and the logs.

Results
-------

All twelve runs pass on the shared-unit lane at the survivor count ``K`` of 4
(run ``bench_beat_steps_1``, commit c8f0bce). Times are the simulator's wall-clock seconds on
one thread, as ``tests/bench/run.sh`` reports them on a loaded machine, and
the build takes about a minute more.

================================== ======= =====================================
run                                seconds result
================================== ======= =====================================
``directed``                       0.3     430 beats of 28 packets, then 45
                                           beats of the 6 weak packets
``workload``                       0.9     15,680 beats in 40,046 cycles,
                                           ``cycles_per_tone`` 4.000
``n234``                           0.1     944 cycles for the second symbol
                                           (4.034 per tone, the bound)
``idle``                           0.0     no output change in 4,000 cycles
``backpressure +seed=1``           0.2     430 beats
``backtoback``                     0.1     936 beats, third push refused once
``errors``                         0.4     648 beats of 11 packets, 150 error
                                           tones, 3 packets with a wrong
                                           end-of-packet flag, then 820 beats
                                           of the 6 stale
                                           packets, each third push taken
                                           after 32 refused ones
``reset_core``                     0.5     102 reset positions over a push,
                                           67 completed and 35 refused
``reset_apb``                      0.5     20 reset positions over a push
``reset_both``                     0.3     102 reset positions over a push
``apb``                            0.1     register map, two packets
``backpressure +seed=2``           0.1     400 beats, 10 packets
``+case=extremes``
================================== ======= =====================================

The twelve runs take about 3.6 s together. The other runs' figures are
those of run ``bench_weak_stale_1`` (commit 7313c15), whose RTL and cases
they share. Every check was first seen to fail
on a faulty design: a wrong soft bit, a ready held high in reset or with no
descriptor, a beat changed under backpressure, an APB transfer without a
wait state, a push accepted with a tone count of 2,049, an address alias, a
``STATUS`` bit set in reset, an output toggling while idle, a missing case
folder, a push that reports success after the core reset has cleared
its slot, ``llr_valid`` reset to 1 (every run fails at the fifth edge of
the power-up reset, run ``bench_power_up``), and an ``S`` of -3 to -1 taken
in the four bits of the factor word without its offset of 3 (39 of the weak
case's 45 beats are wrong on the QR engine and lane of commit a945c0b, among
them the first packet's, 0 and 0 for -31 and -31).

The stale case fails on the dispatcher of commit a945c0b, which matched a
vector to the owner of the factor memories by tag alone. There the third
packet of each sequence takes vectors with the first packet's factors, so 144
of the 200 tones of the first sequence and 197 of the second have wrong soft
bits, and the second sequence ends before the third packet's estimates are
taken. The run stops at 40 failures, and these counts come from a copy of the
bench without that limit.

The errors run fails on each of two one-line faults of the top, through its
packets of error tones only, and the other eleven runs pass on both (run
``bench_beat_steps_1``, on copies of the RTL):

- The descriptor check giving 20 soft bits three beats
  (``apb_registers.sv``, ``tone_bits >= 20`` for ``> 20``): the 20-bit
  packet's error tones leave with a third zero beat, from beat 361 on, and
  the run stops at its 40-failure limit.
- The order queue loading its head straight from a push at a count of 1
  instead of 0 (``order_queue.sv``, ``bypass``): where a push meets a
  leaving head with one tone stored, the stored tone becomes the head and
  the pushed one is lost. A tone of the 21-bit packet is lost, so beat 479,
  where the packet should end, lacks the packet-end flag, and the run stops
  at its watchdog.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them.

======================================== ============ =============
RTL and bench                            all          control
======================================== ============ =============
first lane structure at ``K`` = 4,       27 of 30     16 of 20
bench before the changes below
the same RTL, bench with them            28 of 30     16 of 20
sorted-offer lane at ``K`` = 4,          30 of 30     18 of 20
bench with them
top with one shared channel copy and     29 of 30     17 of 20
one-hot beat buffers (commit d262415)
shared-unit lane at ``K`` = 4 (commit    30 of 30     18 of 20
f1edaed), the same bench
both changes together (commit ab7e34d)   29 of 30     18 of 20
RTL and bench at commit 8e05bc7 (run     29 of 30     18 of 20
``pregel_demod_mutants_before_drip``)
the same RTL, bench with the slow        29 of 30     19 of 20
``llr_ready`` in ``backtoback``
(commit 53b2637, run
``pregel_demod_mutants_drip``)
lane with the 28-cycle stream (commit    28 of 30     19 of 20
4117b68), bench before the slow
``llr_ready``
the same lane with the slow              28 of 30     19 of 20
``llr_ready`` (commit 0e2ac93, run
``pregel_demod_mutants_3``)
lane with registers held inverted        28 of 30     18 of 20
(commit 0ae4306, run
``pregel_demod_mutants_polarity``)
the mended RTL with the weak and stale   28 of 30     18 of 20
cases (commit aae0339, run
``ci_mended_1``)
the same RTL, errors case with its       28 of 30     18 of 20
packets of error tones only (commit
8a8d624, run ``ci_beat_steps_1``)
======================================== ============ =============

- The push check in the reset section catches the loss of the core-ready
  term in the APB response of a push. Without it a push acknowledged just
  before the core reset is answered as accepted up to 25.7 ns after the
  slots are cleared (7 of the 102 positions of ``reset_core``), and its
  descriptor is lost without an error.
- The extremes case replaced the second ``directed`` backpressure run, which
  repeated the first one with another seed.
- The slow ``llr_ready`` of ``backtoback`` (high in one cycle of ten) catches the hold of ``a_weight`` in the I
  unit of lane 0 (``lane_setup.sv`` line 132, stuck off). Without the hold
  the register follows the unit's input, so when a hold begins in the cycle
  in which the first parent of the next level enters the unit, the last
  parent of the level before takes the next stream's weight. A hold begins
  one cycle after a beat enters the lane's output FIFO, and the 16-QAM and
  256-QAM packets of the case push beats at phases 12 and 0, one cycle
  before the I levels 6 and 0 take their first parent. The slow ``llr_ready``
  makes nearly every push start a hold.

The other survivors of the first lane structure were inside its tree search
(the ceiling constant of the next-child metric unit at levels 0 and 1, and the
frontier and offer registers of single parents), and the sorted-offer lane
no longer has those registers. Its survivor in ``lane_setup.sv`` went with
that structure too, and the draw on the present RTL no longer holds the
dispatcher's ``head_ready`` check. The draw on the lane with the 28-cycle
stream no longer holds the hold of ``a_weight`` either (one mutant of each
draw was proved equivalent). The draw on the lane with registers held
inverted keeps those three and adds the load condition of a column's write
address. The draws on the mended RTL keep the same four survivors, which
are below.

=================================== =====================================================
survivor                            why the top bench does not reach it
=================================== =====================================================
``lane_soft.sv:57``, bit 16 of the  The mask is ``2^(s-1) - 1`` with ``s - 1`` taken in
mask of the rounding flag stuck at  four bits, so it never reaches bit 15, and bit 16 is
0 in the soft bits of lane 1        0 for every shift. The mutant is equivalent, but the
                                    check did not prove it. No test can catch it.
``lane_selector.sv:85``, the load   The register then loads the weight, size and level
condition of ``staged_weight`` in   of every parent record and not only of the first.
the Q selector of lane 3 stuck on   At ``K`` = 4 the windows of a unit follow each other
                                    without a gap, and all records of a window carry the
                                    same values, so the register holds the same value
                                    at every copy. We did not prove it.
``lane_column.sv:66``, the load     The register then loads in every cycle but the
condition of ``pending_address_n``  beat's. The QR engine holds a tone's index on its
in column 2 of lane 2 inverted      factor port for the whole frame, and the top
                                    registers it every cycle, so the address of the
                                    cycle before a beat is the beat's own. The lane
                                    hold test, whose beats change address, fails on
                                    it (4 of 4 runs).
``clock_gate.sv:9``, the test       The tap of lane 1 stays open. Clock gating changes no
enable of ``u_tap_lane1`` stuck     beat, so the bench cannot see it. The top's smoke test
at 1                                (``tests/unit/top/run.sh``) counts the edges of every
                                    gated clock while the core is idle and fails on this
                                    mutant (199 edges of lane 1's clock in 200 cycles).
=================================== =====================================================

Lane hold test
~~~~~~~~~~~~~~

``tests/unit/detector_lane/hold.sh`` runs the lane's unit bench on the 440
tones of ``tests/cases/unit`` with the soft-bit credits returned in 2 or 3%
of the cycles, twice in the bench's ``stall`` mode and twice in its
``overlap`` mode, and compares every beat with the model's. At that rate a
tone takes 53 to 88 cycles to leave against the 16-cycle frame, so the lane
must stop around nearly every beat, at every phase at which a beat can be
pushed. A run that takes less than 32 cycles a tone has not held the lane
and fails. The script takes another RTL folder as its first argument and
runs to replace its own after it.

All four runs pass on the present RTL. On copies of the RTL with any of the
three lane survivors of the mutant check put into the lane (the write
address one in every column), all four runs fail, and a run
at a drain of 100% fails at 16 cycles a tone (run ``lane_hold_unit``). The
sign-off check counts only benches of the top, so the ``staged_weight``
and write address mutants stay survivors in its count.

Four-state reset simulation
---------------------------

``tests/reset4/run.sh`` simulates the RTL with its SRAM and cell models in
Icarus Verilog (``-g2012``). ``rst_n`` and ``presetn`` are low from time 0
for 40 ns with the clocks running and every input at 0 (``llr_ready`` at 1),
and then released. From the end of the 40 ns to 200 ``clk`` cycles after the
release, the signals below are sampled before every ``clk`` and ``pclk``
edge, and a group fails at its first X or Z bit. The partition ports are read
through the hierarchy, which only this script does.

======== ===============================================================
group    signals
======== ===============================================================
top      ``hest_ready``, ``rx_ready``, ``llr_valid``
top      ``apb_pready``, ``apb_pslverr``
top      ``scan_out``
``u_qr`` ``rst_n``, ``est_valid``, ``est_credit``, ``fq_valid``
lanes    ``rst_n``, ``fac_valid``, ``fac_ack``, ``vec_valid``,
         ``vec_credit``, ``out_valid``, ``out_credit`` of each of the four
======== ===============================================================

The script prints one line for each of the eight groups and then
``8 passed, 0 failed``, and it exits non-zero when a group fails or the build
fails. All eight groups pass on the shared-unit lane, in about a second. With
a copy of the RTL in which the lane's output FIFO count has no reset, the four
lane groups fail at 47.1 ns (``out_valid`` unknown after the release) and the
script exits with 1. The script takes another RTL folder as its argument for
such a test.

Icarus 13 rejects two constructs of the lane, so the script copies the RTL
to ``build/bench2/reset4`` and rewrites each with the same meaning. It stops
if a rewrite no longer matches.

- ``rtl/detector_lane/lane_soft.sv`` line 25 declares the unpacked array
  parameter ``localparam int ORDER [8]``, which Icarus does not support
  ("unpacked array parameters are not supported yet"). The copy holds it as a
  24-bit vector of 3-bit entries and reads ``ORDER`` at line 189 by a part
  select.
- ``rtl/detector_lane/detector_lane.sv`` lines 758 and 759 select bits of a
  variably indexed word of a packed array (``fifo[fifo_head][59:0]`` and
  ``fifo[fifo_head][60]``), which Icarus takes for a constant expression and
  rejects. The copy reads the whole word and casts or shifts it.

Handshakes across a core reset
------------------------------

``tests/unit/top/run.sh`` also builds ``tests/unit/top/handshake_tb.sv``, which
drives ``pregel_demod`` with ``clk`` at 0.941 ns and ``pclk`` at 10 ns and
reads the handshakes of ``u_core_control`` and ``u_apb`` through the
hierarchy. Its rule is that ``push_accepted`` and ``status_data`` change only
at the ``clk`` edge at which ``push_ack`` or ``status_ack`` rises, and then
not until ``push_req`` or ``status_req`` has fallen, since until then the
``pclk`` side can still sample them. A change in the time step of the
request's fall is not sampled and does not count.

Each of two sweeps takes ``rst_n`` alone low for 40 ns at 300 positions,
0.0 to 29.9 ns after the acknowledge rises in steps of 0.1 ns.

- In the push sweep each position has its own push.
- In the status sweep a descriptor is pushed first, so that the snapshot
  holds a slot bit that the core reset clears, and ``rst_n`` then follows the
  next rise of ``status_ack``.

After each reset ``STATUS[0]`` must be set again and the status handshake
must complete. For each sweep the bench prints the positions in which the
core's own reset fell inside an open window and the positions that failed,
and it fails when any position fails or when no reset fell inside a window.
The two sweeps take about 1.5 s, and the build about a minute.

Both sweeps pass on the present RTL, with the reset inside the window in 252
of the 300 positions of each (run ``bench_weak_stale_1``). On the core
control of commit a945c0b the push sweep fails in 242 positions and the
status sweep in 235, because a core reset cleared ``push_ack`` and
``push_accepted`` while ``push_req`` was high and reloaded ``status_data`` in
every cycle while ``status_req`` was high.

Interpretation of the Interface chapter
---------------------------------------

Where the chapter leaves a choice open, the bench takes the reading below.

- Reserved register bits read as 0, so a register reads back what was written
  under its field mask (``TONES`` 0xFFF, ``SYMBOLS`` 0xFFFF, ``FORMAT``
  0x3FFF_FFFF).
- "The first ``clk`` edge at which the synchronized reset is low" is the
  first edge that samples it low, the third after ``rst_n`` falls. A beat
  offered at that edge may still be taken.
- A read of ``STATUS`` during ``rst_n`` reads 0 in bit 0 and in bits 2 to 4.
  It may complete with ``apb_pslverr``, and then bit 1 may read either
  value. Without an error, bit 1 must be set.
- ``hest_ready`` is high only while its conditions hold, but the bench never
  requires it to be high.
- A modulation code above 5 is tested on streams in use only.

Not covered
-----------

- Scan: ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, and
  ``scan_out`` is not checked because the chains are stitched in the layout.
  The synchronizer bypass under ``test_mode`` is not exercised.
- Saturation of ``INDEX_ERRORS`` and ``EOP_ERRORS`` at 65,535 and the wrap of
  ``PACKETS``.
- A packet of 2,048 tones is pushed but never streamed, and the symbol buffer
  is never filled to its 4,096 vectors.
- The refresh interval of the status copies is not timed. The bench polls
  them for up to 100 reads.
- The reading of ``PUSH`` and of the core-idle bit while a packet is in
  flight, which the chapter does not define.
- ``presetn`` during an APB access other than a push.
- Survivor counts other than the default ``K`` of the cases.
- The two survivors of the mutant check listed above. The clock-gate one
  is caught by the top's smoke test and the ``staged_weight`` one by the
  lane hold test, neither by the top bench.

Own sign-off scripts
--------------------

The sign-off command does not trace scan chains, time the levels flat or
measure the targets below, so each has a short script of our own under
``make own-checks``. Every script prints its figures and a ``PASS`` or
``FAIL`` line against the specification's target, and exits non-zero on a
miss, on a missing input and on a report it cannot read. The inputs are the
final files of each level (``build/LEVEL/6_final.odb``, ``.v`` and
``.spef``), set by make variables.
Until they exist, ``OWN_STAGE=placed`` runs the scripts on the placed
databases, with netlists and placement-estimated parasitics written by
``make own-placed-inputs``, and every such figure is an estimate.

.. list-table::
   :header-rows: 1

   * - make target
     - measures
     - target of the specification
     - last figure, final databases of every level (run ``own_checks_final_2``)
   * - ``own-scan-shift``
     - a random pattern shifted through every chain in Icarus with the kit's
       cell models, against the chains traced in the netlist
     - every chain gives out what was shifted in, after its traced length
     - the assembled top's 24 chains pass, 55,166 flops, on the final
       netlists of all three levels, 12.1 min. Lane chains 2,597 flops, QR
       engine 2,254 and 2,255, the top's 1,443, 1,444 and 265
   * - ``own-flat-timing``
     - setup at SS and hold at SS and FF of the assembled top, by level and
       partition instance
     - no negative slack
     - setup -15.1 ps from the top into lane 2, -5.1 ps inside lanes 0, 1
       and 3 and -4.8 ps at the top at SS. Hold met at SS, -9.1 ps inside
       each lane at FF, the lanes into the top +19.8 ps at FF
   * - ``own-clock-skew``
     - insertion and skew from ``clk`` to every flop and SRAM clock pin at SS,
       TT and FF, by tree
     - 595 ps and 100 ps, with the budgets of the specification's section
       Clock insertion and skew
     - insertion 516.2 ps and skew 107.6 ps at SS (81.1 ps at FF)
   * - ``own-hold-buffers``
     - area of the hold buffers of timing repair, those on SRAM inputs on a
       line of their own
     - under 10% of the cell area
     - 3.15%, 0.13% on SRAM inputs
   * - ``own-slvt``
     - SLVT cells by level and over the design
     - at most 25% of the cells
     - 1.1%
   * - ``own-power``
     - idle against full-load standard-cell power at TT, SRAMs apart
     - idle at most 15%
     - 1.8%, 5.12 mW against 284.84 mW (run ``signoff_clean_build_1``,
       1.9% before with the bus ports' activity left at its default)
   * - ``own-utilization``
     - utilization of each level and the channels at the top
     - lanes 54%, QR engine 58%, channels at most 12 um
     - 56.7%, 60.8% with the trees and hold buffers, widest channel
       11.91 um
   * - ``own-coverage``
     - line and branch coverage by the sign-off command at each level
     - 90% each
     - 99.2% or more at every level

The final figures come from ``make own-checks`` on the final data of runs
``pregel_demod_final_6``, ``detector_lane_eco_6`` (with the lane's ECO) and
``qr_engine_final_2``, all in one build folder.
The placed figures came from run ``own_checks_placed``, and each script was
seen to fail on a doctored input in run ``own_checks_bad_input``.

- Scan shift holds ``scan_en`` and ``test_mode`` high, clocks both clocks at
  10 ns and compares each chain's output with its input delayed by the
  chain's length, inverted where the chain has an odd number of inversions
  (every ``SDFH`` flop inverts, since it has only ``QN``). Length and
  inversion come from a trace from ``scan_in`` through ``SI`` and ``QN``,
  buffers and partition ports to ``scan_out``. Where the trace finds a fault,
  the chains are not simulated.
- Flat timing reads each partition's netlist once per instance with its
  parasitics under the instance path, and reports the paths between levels
  by direction, and the top's SDC with the functional
  mode's case analysis, so the derates and uncertainty are the SDC's. The
  lanes' SRAMs get the 10% derate of the lane's SDC. One corner is loaded in
  each session. With the trees built the SDC is read as after the tree, so a
  port's budget counts from the registers' mean clock arrival as in
  sign-off. The wire inside a partition on its port nets is missing.
- Hold buffers are the instances named ``holdN``, the name that
  ``repair_timing -hold`` gives every buffer it inserts. A hold buffer is on
  an SRAM input when its output reaches an SRAM pin directly or through
  buffers.
- Power takes the activity of the bench's ``workload`` and ``idle`` runs on
  the RTL and sets it on the register outputs of the assembled netlist, found
  by the register names that synthesis keeps, with the tap gates' clocks and
  the inputs. The timer propagates it through the logic. On the placed
  netlists 71,957 of the 74,886 registers (96%) were found, and 72,299 of
  2,069,475 pins (3.5%) were set directly. SRAM power is the
  specification's 1.8 mW for each ``fakeram_256x128`` and 2.4 mW for each
  ``fakeram7_2048x39``, 72.0 mW in both runs.
- The partitions' utilization and channels are held by the floorplan check,
  and the top's channels by a script of their own.
- Coverage is the sign-off command's own check, run with ``--only coverage``
  at each level, whose figures the script reads and judges.

Notes and weaknesses of these scripts, the first also in the sign-off list:

- Flat timing finds a setup miss of 15.1 ps at SS from the top into lane 2
  (46.0 ps into lane 0 in run ``own_flat_stitch``), which the top's sign-off
  on the lane's Liberty model does not see, since there the lane's capture
  register has no clock arrival or OCV of its own. The other way round, the
  lane's own sign-off fails its input ports by up to 121.8 ps against the
  budget of 65% outside, which the flat run does not see, because the top
  delivers earlier than the budget.
- Flat timing reads the top's SPEF first and then each partition's with
  ``-path``, so that the nets across a partition's edge are stitched. Read the
  other way, 1,165 of them kept only their partition part, and the lanes
  into the top read hold misses of up to 80.4 ps that were not there (run
  ``own_flat_stitch``). The script now fails on a partly annotated driver.
- The propagated combinational activity counts every input transition through
  an XOR tree, which overstates the full load and understates the idle share.
  The script also holds the registers and the clock, whose activity is set
  from the run, to the limit.
- The scan shift has no delays, so it checks the chains' order and the scan
  controls, not shift timing. It takes 2 to 3 minutes for a partition and
  about 16 minutes for the assembled top, in two simulations that each shift
  half of the chains (cell functions without their timing sections, filler
  cells left out).
