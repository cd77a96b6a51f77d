Interface
=========

``pregel_demod`` takes channel estimates and tone vectors on two 128-bit
valid/ready ports, sends soft bits on a 64-bit valid/ready port and is
configured over APB. The QR engine (``qr_engine``) and the four detector
lanes (``detector_lane``) inside it have ports of their own. Every
valid/ready port transfers a beat in each cycle in which both are high
at the rising edge of ``clk``. A source may lower valid or change the data of
a beat that has not been taken. The arithmetic behind the soft bits is in the
Arithmetic chapter.

Top-level ports
---------------

=================== ===== ====== ===== ====================================
port                width dir    clock meaning
=================== ===== ====== ===== ====================================
``clk``             1     in           core clock, 1.0625 GHz
``rst_n``           1     in           core reset, active low, asynchronous
``pclk``            1     in           APB clock, 100 MHz
``presetn``         1     in           APB reset, active low, asynchronous
``hest_valid``      1     in     clk   channel-estimate beat valid
``hest_ready``      1     out    clk   channel-estimate beat accepted
``hest_data``       128   in     clk   one third of a tone's estimates
``rx_valid``        1     in     clk   tone vector valid
``rx_ready``        1     out    clk   tone vector accepted
``rx_data``         128   in     clk   tone vector
``llr_valid``       1     out    clk   soft-bit beat valid
``llr_ready``       1     in     clk   soft-bit beat accepted
``llr_data``        64    out    clk   ten soft bits and flags
``apb_psel``        1     in     pclk  APB select
``apb_penable``     1     in     pclk  APB enable
``apb_pwrite``      1     in     pclk  APB write
``apb_paddr``       12    in     pclk  byte address, word aligned
``apb_pwdata``      32    in     pclk  write data
``apb_prdata``      32    out    pclk  read data
``apb_pready``      1     out    pclk  transfer complete
``apb_pslverr``     1     out    pclk  transfer error
``scan_en``         1     in           scan shift enable
``test_mode``       1     in           test mode: resets bypassed, gates open
``scan_in``         24    in           scan chain inputs
``scan_out``        24    out          scan chain outputs
=================== ===== ====== ===== ====================================

``scan_en`` and ``test_mode`` are held at 0 in functional operation. The scan
chains are stitched in the layout, and in the RTL every ``scan_out`` is 0.
Chains 0 to 15 run through the lanes (four each, ``u_lane0`` first), 16 to 19
through the QR engine, 20 to 22 through the top's ``clk`` registers and 23
through its ``pclk`` registers.

Channel estimates (``hest_``)
-----------------------------

A packet's estimates are ``N`` tones in order 0 to ``N-1``, three beats per
tone. The three beats of a tone form a 384-bit word ``E = {beat2, beat1,
beat0}``. Entry ``e = 4j + i`` (column ``j``, receive chain ``i``) is at
``E[24e+23:24e]``, I in the low 12 bits and Q in the high 12 bits, both
signed. Columns beyond the stream count should be zero, and they do not
change the soft bits.

``hest_ready`` is high only while a descriptor is pending for the packet
whose estimates are due and the factor memories are free of the previous
packet (every vector of it dispatched and its factors read). Beats are
otherwise held off, never dropped.

Tone vectors (``rx_``)
----------------------

========= ===== ============================================================
bits      width field
========= ===== ============================================================
95:0      96    chain ``i`` at ``24i+23:24i``, I in the low 12 bits, signed
106:96    11    tone index
107       1     end of packet, set on the packet's last vector
127:108   20    ignored
========= ===== ============================================================

A packet is ``N`` times its symbol count vectors, counted as accepted beats.
Every accepted beat belongs to the packet, whatever its index. A vector whose
index is ``N`` or more is an error tone. It is kept in its place, sent on
``llr_`` as zero soft bits with the error flag, and counted in
``INDEX_ERRORS``. A packet whose end-of-packet flag is missing on its last
vector, or set on any other, is counted once in ``EOP_ERRORS`` and otherwise
processed by the count.

``rx_ready`` is high while the symbol buffer has room and a descriptor is
pending for the packet whose vectors are due. The symbol buffer writes in
even cycles and reads in odd ones, so ``rx_`` takes at most one beat every
two cycles.

Soft bits (``llr_``)
--------------------

Tones leave in the order in which their vectors arrived. A tone with ``T``
soft bits takes ``ceil(T/10)`` beats. Soft bit ``n`` of the tone is in beat
``n / 10`` at bits ``6(n mod 10)+5 : 6(n mod 10)``, a signed value from -31
to 31. Unused fields of the last beat are 0.

====== =====================================================================
bit    meaning
====== =====================================================================
59:0   ten soft bits
60     first beat of a tone
61     last beat of a tone
62     error tone: its index was ``N`` or more, and its soft bits are 0
63     last beat of the packet
====== =====================================================================

``llr_valid`` and ``llr_data`` hold while ``llr_ready`` is low. The port can
send a beat in every cycle in which ``llr_ready`` is high.

Registers
---------

APB transfers take at least one wait state. Reads of unmapped addresses
return 0 with ``apb_pslverr``, and so do writes to read-only registers and to
unmapped addresses. Bits outside a register's fields read as 0, and writes to
them are ignored.

======= ================ ==== ===============================================
address name             type fields
======= ================ ==== ===============================================
0x000   ``ID``           RO   0x5047_4D44
0x004   ``STATUS``       RW1C [0] core ready, [1] core reset seen (sticky,
                              write 1 to clear), [2] slot 0 in use, [3] slot 1
                              in use, [4] core idle
0x008   ``TONES``        RW   [11:0] tone count ``N``, 1 to 2048
0x00C   ``SYMBOLS``      RW   [15:0] symbol count, 1 or more
0x010   ``FORMAT``       RW   [1:0] stream count less one, and stream ``k`` has
                              its modulation in ``[7k+4:7k+2]`` and its soft-bit
                              shift in ``[7k+8:7k+5]``
0x014   ``PUSH``         WO   any write pushes ``TONES``, ``SYMBOLS`` and
                              ``FORMAT`` as the next packet's descriptor
0x018   ``INDEX_ERRORS`` RO   [15:0] vectors with index ``N`` or more,
                              saturating
0x01C   ``EOP_ERRORS``   RO   [15:0] packets with a wrong end-of-packet flag,
                              saturating
0x020   ``PACKETS``      RO   [15:0] packets whose last beat has left, wrapping
======= ================ ==== ===============================================

Modulation codes are 0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM, 4 256-QAM and
5 1024-QAM. The register reset values are 0, except ``TONES`` = 1 and
``SYMBOLS`` = 1.

Descriptor slots
~~~~~~~~~~~~~~~~

The core holds two descriptor slots, used in turn. The first accepted push
after a core reset uses slot 0. Slot ``g`` is the packet tag ``g`` of every
estimate, vector and soft-bit beat of its packet. A push completes with
``apb_pslverr`` and changes nothing when the next slot is still in use, when a
field is out of range (``N`` of 0 or above 2048, a symbol count of 0, a
modulation code above 5), or while the core is in reset. A slot stays
in use from its push until the packet's last soft-bit beat has been accepted
on ``llr_`` and the estimates of all its tones have been taken. The estimates
and vectors of a packet wait at their ports until its descriptor is pushed.

``INDEX_ERRORS``, ``EOP_ERRORS``, ``PACKETS`` and bits 2 to 4 of ``STATUS``
are copies of core state. The copy that a read returns is at most 250 ns old
when the read completes, except around the resets:

- Reads that complete less than seven ``pclk`` periods after ``presetn``
  rises can return 0, the reset value.
- Reads that complete less than four ``pclk`` periods after ``rst_n`` falls
  can still return the copies from before the reset, without error.
- From four ``pclk`` periods after ``rst_n`` falls until ``STATUS[0]`` is set,
  reads of the three counters complete with ``apb_pslverr`` and data 0, and
  ``STATUS`` reads complete without error with bits 2 to 4 at 0.

Resets
------

``rst_n`` and ``presetn`` are independent. Each must stay low for at least
four ``pclk`` periods (40 ns). Both are synchronized in their own domains,
and both synchronizers are bypassed under ``test_mode``.

- ``rst_n`` alone clears every packet, slot, counter and buffer in the core and
  in the partitions. ``hest_ready`` and ``rx_ready`` are low after
  the third rising ``clk`` edge that follows the fall of ``rst_n`` (two edges
  for the synchronizer, one for the ready registers), one cycle before any
  register behind them is reset. ``llr_valid`` is low after the fourth edge.
  The beats taken up to that edge are the next beats of the packets in
  flight, in order, and the reset ends those packets without their remaining
  beats. The readies rise again 16 cycles after the synchronized reset
  releases, when every partition has left reset. The APB registers keep
  their values and ``STATUS[1]`` is set. A push completes with
  ``apb_pslverr`` if its ``apb_pready`` rises two ``pclk`` periods or more
  after the fourth ``clk`` edge, at which the slots are cleared. Before that
  it can still complete without error, because the APB side sees the reset
  only through its synchronizer, and the reset then clears it with any
  estimates and vectors taken for it. Later pushes complete with
  ``apb_pslverr`` until ``STATUS[0]`` is set again.
- ``presetn`` alone returns the APB registers to their reset values and
  leaves the core running. A push interrupted by it is either taken whole or
  not at all.

At power-up every register starts at an unknown value. With ``rst_n`` low
from power-up, the edges above count from the first rising ``clk`` edge, and
``hest_ready``, ``rx_ready`` and ``llr_valid`` are undefined before them.

Partition ports
---------------

Every partition input is registered inside the partition next to its pin,
and every output comes from a register. No combinational path crosses a
partition boundary. Flow control across the boundary uses credits, so the
registers in between add no bubble.

``qr_engine``
~~~~~~~~~~~~~

=============== ===== === ===================================================
port            width dir meaning
=============== ===== === ===================================================
``clk``         1     in  gated core clock
``rst_n``       1     in  synchronous reset from the top's reset pipeline
``est_valid``   1     in  estimate beat valid
``est_data``    128   in  estimate beat, as on ``hest_data``
``est_tone``    11    in  tone index
``est_tag``     1     in  packet tag
``est_credit``  1     out one pulse for each tone the engine has taken from
                          its two-tone input buffer
``fq_valid``    1     out factor beat valid, never held off
``fq_data``     128   out factor beat (column ``fq_column``)
``fq_column``   2     out column, 0 to 3 in order
``fq_tone``     11    out tone index
``fq_tag``      1     out packet tag
``scan_en``     1     in  scan shift enable
``test_mode``   1     in  test mode
``scan_in``     4     in  scan chain inputs
``scan_out``    4     out scan chain outputs
=============== ===== === ===================================================

The top holds two tones of credit. The engine takes a tone every 16 cycles at
most and sends its four factor beats in consecutive cycles, in tone order.

The engine has no reset synchronizer or clock gate, so ``test_mode`` has no
load in it. The port is kept so that both partitions have the same test ports
as the top.

``detector_lane``
~~~~~~~~~~~~~~~~~

``K`` is the survivor count of the K-best search, a parameter with a default
value, never overridden at the top.

================= ===== === =================================================
port              width dir meaning
================= ===== === =================================================
``clk``           1     in  gated core clock
``rst_n``         1     in  synchronous reset from the top's reset pipeline
``fac_valid``     1     in  factor beat valid, always taken
``fac_data``      128   in  factor beat, with ``S + 3`` in bits 83:80
``fac_column``    2     in  column
``fac_addr``      9     in  factor address, tone index divided by 4
``fac_tag``       1     in  packet tag
``fac_ack``       1     out one pulse when a tone's four columns are written
``fac_ack_tag``   1     out tag of that tone
``vec_valid``     1     in  vector valid
``vec_data``      96    in  four receive chains, as ``rx_data[95:0]``
``vec_addr``      9     in  factor address of the vector's tone
``vec_format``    30    in  ``FORMAT[29:0]`` of the vector's packet
``vec_credit``    1     out one pulse when a vector's factors have been read
``out_valid``     1     out soft-bit beat valid
``out_data``      60    out ten soft bits, as ``llr_data[59:0]``
``out_last``      1     out last beat of a tone
``out_credit``    1     in  one pulse for each beat the top has taken from
                            its eight-beat buffer for this lane
``scan_en``       1     in  scan shift enable
``test_mode``     1     in  test mode
``scan_in``       4     in  scan chain inputs
``scan_out``      4     out scan chain outputs
================= ===== === =================================================

Tone ``t`` belongs to lane ``t mod 4`` at factor address ``t div 4``. The
factor memory's address bit 8 selects the bank. The lane writes a tone's
columns in any slot of its 16-cycle schedule but the read slot, and
acknowledges the tone once all four are written, in the order received. The
top holds two vectors of credit for each lane and eight beats of soft-bit
credit. The lane takes one vector every 16 cycles at most and returns its
soft bits in the order of the vectors, ``ceil(T/10)`` beats a tone.

Where requests meet
-------------------

- A factor write and a factor read of one lane never meet on one SRAM in one
  cycle, because the read has its own slot. The top sends no factors for a packet
  until every vector of the previous one has had its factors read, so a read
  never sees a newer packet's factors.
- A symbol-buffer write and read never meet, because writes take even cycles
  and reads odd ones.
- Two pushes cannot meet, because the second APB transfer waits until the
  first has completed.
- When a push and the release of the slot it needs fall in the same cycle,
  the push sees the slot in use and fails. The order is otherwise free.
