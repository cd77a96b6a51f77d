Top level
=========

The top level, ``pregel_demod``, holds everything outside the five
partitions: the port registers, the descriptor slots, the symbol buffer, the
dispatcher, the order queue and merger, the APB registers, the core reset
pipeline, the activity controller and the clock taps. Its RTL is in
``rtl/top``, one module per file.

===================== ===================== ==================================================
instance              module                contents
===================== ===================== ==================================================
``u_apb``             ``apb_registers``     APB port registers, register file, requester side
                                            of both handshakes (``pclk``)
``u_core_control``    ``core_control``      descriptor slots, responder side of both
                                            handshakes
``u_estimate``        ``estimate_input``    ``hest_`` port, tone framing, QR credit, owner of
                                            the factor memories
``u_buffer``          ``symbol_buffer``     ``rx_`` port, packet count, six macros, read
                                            register
``u_dispatch``        ``dispatcher``        read issue, dispatch decision, lane credits and
                                            acknowledge counters
``u_disp_spine``      ``dispatch_spine``    spine register of the vector bus
``u_channel_bus``     ``channel_bus``       channel registers of the vector and factor
                                            fields, one copy for the four lanes
``u_channel_lane*``   ``lane_channel``      each lane's valids, credit pulses and returned
                                            beats
``u_order_queue``     ``order_queue``       64 entries and a registered head
``u_merger``          ``merger``            four eight-beat buffers (``beat_fifo``), merge
``u_llr_output``      ``llr_output``        two-entry output stage, packet end, ``PACKETS``
``u_core_reset``      ``core_reset``        ``rst_n`` synchronizer, reset pipeline, ready point
``u_activity``        ``activity_control``  tap and group-gate enables
===================== ===================== ==================================================

Only control state is reset. Data registers load without a reset and are
qualified by a valid, so their contents after reset are unknown and never
used.

Data path
---------

We number edges of ``clk``. A beat taken at a port is the beat for which
valid and ready are high at edge ``A``.

Estimates
~~~~~~~~~

- ``hest_valid`` and ``hest_data`` are captured at every edge into the port
  registers. A beat counts only if ``hest_ready`` was high in the same cycle.
- The framing counters give the beat its tone index and tag, and the beat
  leaves on ``est_`` after edge ``A+1``. The QR engine's input register takes
  it at ``A+2``.
- The first beat of each tone takes one of the two tones of credit. A credit
  pulse from the engine is registered before it is counted.
- ``hest_ready`` is high at most in every other cycle, so each acceptance is
  known before the next ready is decided. Three beats take 6 cycles against
  the engine's 16 per tone.

Estimates of a packet start only when its slot is in use, its estimates are
not yet complete and the factor memories are free. They are free when every
vector of the owner packet has been dispatched, all vector credits are home,
no tone is left in the QR engine and every lane has acknowledged every tone it
was sent. The packet that starts becomes the owner, and the dispatcher's
acknowledge counters are cleared.

Factor beats go from ``fq_`` into the channel registers, with ``fac_addr =
fq_tone div 4``, and only the valid of lane ``fq_tone mod 4`` is set. They
reach the lane's input register one edge later.

The channel registers hold one copy of the vector and factor fields
(``u_channel_bus``), which drives all four lanes. Each lane has its own
valids, credit pulses and returned beats (``u_channel_lane*``). A lane
therefore sees the fields of the other lanes' beats while its own valid is
low, and ignores them, because it uses its port registers only under their
valid.
The shared copy is placed on the spine between the four pin groups, and its
hop to the farthest lane pin is a stage between levels. At placement on the
interim partition views the worst lane input has 111 ps of slack against its
65% budget (run ``pregel_demod_place_shared``). Four copies, one beside each
lane, cost about 3,000 cells more and would be needed only if that hop
failed on the partitions' own views.

Symbol buffer
~~~~~~~~~~~~~

The buffer is two banks of 2,048 words. Each word is three
``fakeram7_2048x39`` wide and addressed by a 12-bit pointer whose top bit
selects the bank.

========= ===== ==========================================================
bits      width field
========= ===== ==========================================================
95:0      96    four receive chains, as ``rx_data[95:0]``
106:96    11    tone index
107       1     last vector of the packet, by count
108       1     packet tag
109       1     error tone (index ``N`` or more)
116:110   7     spare, written as 0
========= ===== ==========================================================

The end-of-packet flag stored in the word comes from the count of accepted
beats, not from ``rx_data[107]``. The port flag is only compared with it. A
packet with a wrong flag anywhere is counted once in ``EOP_ERRORS`` at its
last vector.

Cycles alternate between write and read. ``rx_ready`` is decided in a read
cycle and is high in the write cycle that follows. A beat taken at ``A`` sits
in the port register until ``A+1``, where the index check and the packet
count build the word and load the macro address, enable and write data. The
macros write it at ``A+2``. Address and write data are one register for both
banks, so that their hold buffers sit before the split.

``rx_ready`` also needs a pending slot for the packet whose vectors are due
and room for the beat. Room is counted in words written less words
dispatched, and a beat taken in the deciding cycle counts as written.

The port register sits at the west pin, about 150 um from the rest of the
buffer, so the logic behind a taken beat is kept short:

- The word count, the write pointer and ``INDEX_ERRORS`` and ``EOP_ERRORS``
  step one cycle after the beat, from the registered write strobe, the
  macro's write data and a registered dispatch. Beats are taken and words
  dispatched only in read cycles, and the count and pointer are read only in
  the cycles that follow, so they are up to date wherever they are used. A
  read issued in the cycle of a write sees the new word through the write
  strobe.
- The tone-end and packet-end marks are compared one cycle ahead. Beats are
  at least two cycles apart, and a slot's first beat comes at least three
  cycles after its push, so the marks are current whenever a beat is taken.
- ``rx_ready`` is prepared from registers for both outcomes of the beat in
  the port register, and the beat selects between them at the pin. The
  select reads its own copy of the ``rx_valid`` port register, clocked by the
  ungated clock so that synthesis keeps it apart from the copy that the
  buffer's control reads. Shared, the select was placed in the spine and its
  path ran from the pin to the spine and back.

Dispatch
~~~~~~~~

A vector reaches the lane's input register five cycles after its read:

===== ====================== ============================================
cycle stage                  register
===== ====================== ============================================
1     macro access           inside ``fakeram7_2048x39``
2     read register          ``u_buffer.read_data``
3     spine register         ``u_disp_spine.spine_*``
4     channel register       ``u_channel_bus.vec_*``, with the valid in
                             ``u_channel_lane*.vec_valid``
5     lane input register    inside ``detector_lane``
===== ====================== ============================================

The decision is made between the read register and the spine register. It
does not wait for anything in between, so the depth is always five.

- Reads are issued in write cycles for the read cycle that follows, in
  buffer order, one every 2 cycles. The next read is issued before the
  current word is decided.
- A word with the error mark goes to the order queue and nowhere else.
- A normal word goes when its tag is the owner's and the owner still holds
  its slot, its lane has acknowledged factor address ``index div 4``, the
  lane has a vector credit and the order queue has room. Its lane, tag,
  error mark and packet-end flag are written into the order queue one cycle
  later.
- Otherwise the word is rejected. The read behind it is cancelled, the read
  pointer returns to the rejected word and its fields are held. It is read
  again as soon as the held fields show that it can go.

A word whose conditions hold at the read register therefore goes without a
second read. Each lane acknowledges its tones in order, so one counter per
lane, compared with the word's factor address, tells whether its factors are
written. Acknowledges whose tag is not the owner's are not counted.

A slot can be released while its packet still owns the factor memories, with
tones in the QR engine or not yet acknowledged. The next packet pushed into
that slot carries the same tag, so the owner's tag matches only until its slot
is released. The new packet's vectors then wait until it becomes the owner.

A vector taken at ``A`` whose factors are already acknowledged is read in the
next read cycle and reaches the lane's input register at ``A+7``. A vector
credit from the lane passes the channel register and is counted one edge
later, in time for the decision that follows.

Merge and output
~~~~~~~~~~~~~~~~

Soft-bit beats from a lane are registered in its channel and written into that
lane's eight-beat buffer one edge later. The merger takes the order queue's
head:

- A normal tone takes beats from its lane's buffer until the beat marked last.
  Each beat taken sends an ``out_credit`` pulse through the channel register.
- An error tone emits ``ceil(T/10)`` beats of zeros, the beat count being
  stored with the descriptor when it is pushed.
- Bits 60 to 63 are set from the beat count within the tone, the lane's last
  mark and the queue entry.

The order queue has a registered head, so the next tone's first beat follows
the last beat of the current one in the next cycle. The output stage is the
``llr_`` port register and one spare entry. The merger may send only while
the spare entry is free, which is a register. ``llr_ready`` drives the load
enables directly. With ``llr_ready`` held high the stage sends one beat every
cycle, and after a stall the spare entry empties in one cycle.

The port register loads in every cycle in which it is free and the spare
entry in every cycle in which it is empty, whether a beat is valid or not.
``llr_ready`` then only selects between two settled values at each port
register. Note that ``llr_data`` may change while ``llr_valid`` is low.

Beat buffers
~~~~~~~~~~~~

A lane sends a beat whenever it holds one and has a credit, and it starts
with eight credits (Interface chapter). While ``llr_ready`` is held low no
credit comes back, so all eight beats reach the top and each buffer needs
eight entries. The credit loop itself is shorter:

===== ================================================================
edge  event
===== ================================================================
B     the lane sends a beat and its credit count falls
B+1   channel register (``return_valid``)
B+2   the beat is in the buffer, the merger may take it in this cycle
B+3   ``out_credit`` in the channel register
B+4   the lane's port register
B+5   the lane's credit count rises
B+6   the earliest beat sent on that credit
===== ================================================================

A credit can be spent again six cycles after it was spent, so six credits
keep a lane sending a beat in every cycle while the merger takes them. The
depth of eight is therefore set by the lane's credit count, not by the loop.
With six credits in the lane each buffer could drop two entries (488
flip-flops in all). That change belongs to the lane and its port, and has not
been simulated.

Each buffer has one-hot write and read pointers, so its head is an AND-OR
of the eight entries with no decoder in front of it, and the merger's lane
select follows directly.

A beat leaves a lane at edge ``B`` and can be on ``llr_`` from ``B+3``.
In the smoke test with behavioural lanes, a four-stream 1024-QAM packet of
64 tones and 10 symbols ran at 4.0 cycles per tone in steady state, 400
tones in 1,600 cycles.

A packet ends when its last beat is accepted on ``llr_``. That edge is
registered, ``PACKETS`` counts it, and the slot is released once the packet's
estimates are also complete. The second condition matters for a packet
whose vectors are all error tones or use only some of its tones. The register of that edge has no reset.
A pulse left in it at the first reset edge falls at the next one, because
``llr_valid`` is reset, and every register that counts it is still in reset
then.

Registers and handshakes
------------------------

The APB inputs are captured at every ``pclk`` edge, and the transfer is
decoded from the captured copy. A read or a plain write completes with two
wait states. After every response one cycle is skipped, because the captured
copy still shows the transfer just completed.

Push
~~~~

``TONES``, ``SYMBOLS`` and ``FORMAT`` are checked in ``pclk``. A push with a
field out of range, or while the core is not ready, completes at once with
``apb_pslverr``. Otherwise the snapshot ``push_data`` (``N - 1``, symbol count
less one, ``FORMAT`` and beats per tone less one) is loaded and ``push_req``
rises. The snapshot has no reset, so an APB reset during a push leaves the
descriptor that the core may be taking.

========================= ====== ============================================
step                      domain action
========================= ====== ============================================
1                         pclk   ``push_req`` rises
2                         clk    two-stage synchronizer, then the slot check
                                 and ``push_ack`` with ``push_accepted``
3                         pclk   two-stage synchronizer on ``push_ack``, APB
                                 response with ``apb_pslverr`` if rejected
                                 or if the core is seen not ready,
                                 ``push_req`` falls
4                         clk    ``push_ack`` falls
5                         pclk   the next push may start once ``push_ack`` is
                                 seen low
========================= ====== ============================================

A push takes about six ``pclk`` periods. If the core is seen not ready while
a push waits, the request is dropped and the transfer completes with
``apb_pslverr``. After a core reset the core takes a request only once it has
seen it low, so a request left high from before the reset is never taken.

``push_ack`` and ``push_accepted`` have no reset. They hold through a core
reset until ``push_req`` falls, because ``pclk`` reads ``push_accepted`` at
any edge at which its synchronizer shows the acknowledge. A push that the core
accepted just before a core reset can therefore be answered without error,
although the reset clears its slot.

Status
~~~~~~

The second handshake runs by itself. ``status_req`` rises 18 ``pclk`` periods
after the previous copy arrived. The core answers with a snapshot of
``INDEX_ERRORS``, ``EOP_ERRORS``, ``PACKETS``, the two slot bits and the idle
bit, which ``pclk`` takes when it sees the acknowledge. A copy is refreshed
every 21 ``pclk`` periods (210 ns). The snapshot is loaded only as
``status_ack`` rises. Neither the acknowledge nor the snapshot has a reset,
and both hold through a core reset until ``status_req`` falls.

The third synchronizer carries ``core_ready`` to ``pclk``. While it reads 0,
``STATUS[1]`` is set, the counter copies read as 0 with ``apb_pslverr``, and
the copies are held at the core's own reset state so that nothing from before
a core reset is read after it. The three synchronizers in ``pclk`` have no
reset, so an APB reset alone neither sets ``STATUS[1]`` nor loses an
acknowledge that is still high.

Where the Interface chapter leaves room, the top does this:

- A read of ``PUSH`` returns 0 without ``apb_pslverr``.
- An address with bit 1 or 0 set is unmapped.
- Modulation codes are checked only for the streams in use.
- After a power-up reset of both domains ``STATUS[1]`` reads 1 if the APB side
  left reset before the core was ready.

Resets
------

Edge ``F`` is the first ``clk`` edge at which the synchronized ``rst_n`` is
low, and edge ``R`` the first at which it is high again.

======= ==================================================================
edge    event
======= ==================================================================
F       ``hest_ready``, ``rx_ready`` and ``core_ready`` fall, every tap and
        group-gate enable is forced high
F+1     the top's control registers are reset
F+2     ``rst_n`` of the QR engine and the lanes falls
F+4     first partition registers reset (the engine registers its
        ``rst_n`` once)
R+1     the top's control registers run again
R+2     ``rst_n`` of the partitions rises
R+15    ``core_ready`` rises, the tap hold ends
R+16    ``hest_ready`` and ``rx_ready`` may rise
======= ==================================================================

The readies are reset by the synchronizer output itself, the rest of the top
by the register after it, so the readies fall one edge before anything behind
them is reset. A core reset clears both slots, so the readies stay low after
``R+16`` until a descriptor is pushed. The partitions' ``rst_n`` rises after
``R+2``, which leaves 14 cycles for their own reset stages.

``presetn`` has its own synchronizer in ``pclk`` and resets only the APB
registers, the handshake requesters and the status copies.

Clock taps and activity
-----------------------

``clk`` feeds ``u_tap_top`` (a ``clock_buffer``), whose output clocks the top's
control logic, and five ``clock_gate`` taps: ``u_tap_qr`` and
``u_tap_lane0`` to ``u_tap_lane3``. Two group gates hang below the top's tap:

============== ================================================= ====================
gate           registers                                         enable
============== ================================================= ====================
u_gate_packet  port data registers, est data, macro write data,  a slot in use, and
               read register, spine and vector channel data,     one cycle after
               order queue store, beat buffers, output stage
               data, returned beat data
u_gate_factor  factor channel registers                          the QR tap's enable
============== ================================================= ====================

Every register behind a group gate is a data register whose use is qualified
by a valid on the ungated clock, and loads only while its packet holds a slot
or the QR engine is busy. With no packet the top's ungated part is the
control state, the synchronizers, the APB block and the copy of the
``rx_valid`` port register that ``rx_ready`` reads.

Every enable is a register, and every test enable is ``scan_en | test_mode``.

- The QR tap opens when a packet's estimates may start, while estimates are
  open or in flight, while a tone is in the engine and while a credit is out.
- A lane tap opens with the QR tap, stays open while the owner packet still
  has vectors to send, and also while the lane has a vector in flight, a
  credit out, a beat in its buffer, an ``out_credit`` pulse on the way or a
  tone whose factors are not yet acknowledged.
- Each tap stays open three idle cycles after its last activity, so the
  partition sees four more edges and its output valids and pulses fall.
- Estimates wait until the QR tap has been open 8 cycles. The enable rises
  after edge ``E``, the gate passes edges from ``E+1``, and the first estimate
  beat reaches the engine's input register at ``E+12`` at the earliest. The
  lanes' first factor beat comes after that and the engine's latency.
- All taps are held open from ``F`` until ``core_ready`` rises at ``R+15``,
  well past the partitions' release at ``R+2`` to ``R+4``.

``STATUS[4]`` (core idle) is high when no slot is in use and every partition
tap is closed.

Size
----

The flow's synthesis (``make -f mk/flow_top.mk top-synth``, partitions and
macros as black boxes, RVT and LVT cells at SS, ABC at 941 ps) gives 16,964
cells against the ceiling of 20,000 (run ``pregel_demod_synth_1``). The
count includes the eleven partition and macro instances, 7 clock gates,
1,348 buffers, one tie cell and 4,596 flip-flops. Most of the flip-flops are
storage that the Interface chapter or the floorplan asks for:

============================================================= ===========
instance                                                      flip-flops
============================================================= ===========
``u_merger``, four eight-beat buffers of 61 bits, pointers    2,034
``u_buffer``, ``rx_`` port, macro inputs, read register       438
``u_order_queue``, 64 entries and head                        345
``u_estimate``, ``hest_`` port and ``est_`` registers         293
``u_channel_bus``, vector and factor fields                   275
``u_channel_lane0`` to ``u_channel_lane3``, 68 each           272
``u_apb``                                                     265
``u_core_control``, slots and status snapshot                 188
``u_llr_output``                                              150
``u_disp_spine``                                              139
``u_dispatch``                                                123
``u_activity``, ``u_core_reset``, two left unnamed            74
============================================================= ===========

Each loadable data bit costs a mux in front of its flip-flop, about two cells
on ASAP7, because the kit's flip-flops have no enable and synthesis inserts no
leaf clock gates. The beat buffers are 1,952 such bits, so their depth is
derived above rather than chosen.
