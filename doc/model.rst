Reference model
===============

The model in ``model/`` computes what the demodulator must put on its ports,
bit for bit, following the Arithmetic and Interface chapters. It is plain
Python 3 with the standard library only. The RTL is checked against the cases
it writes, never against a second implementation.

What the model computes
-----------------------

==================== =======================================================
file                 contents
==================== =======================================================
``fixed.py``         ``rnd``, the saturations, field packing, complex
                     products
``qr_engine.py``     inverse square root, Gram-Schmidt with the integer
                     working columns, the 512-bit factor word and its parser
``detector_lane.py`` rotation, weights, child order, K-best search, Gray
                     labels, max-log soft bits and the ``FORMAT`` word
``demod.py``         beat layouts of ``hest_``, ``rx_`` and ``llr_``, and the
                     packet model with flags and error counters
``channel.py``       channels, symbols and noise for the cases and checks
``gen_cases.py``     the case generator
==================== =======================================================

The packet model takes packets in push order. For each packet it factors
every tone's estimates once, then walks the vectors in arrival order, which is
also the output order. A vector with index ``N`` or more becomes an error tone
of ``ceil(T/10)`` beats with zero soft bits. A packet whose end-of-packet flag
is missing on its last vector or set on any other adds one to ``EOP_ERRORS``.
The model returns the expected ``llr_`` beats and the final values of
``INDEX_ERRORS``, ``EOP_ERRORS`` and ``PACKETS``.

We made these choices where the Interface chapter leaves room:

- The error flag (bit 62) is set on every beat of an error tone, together
  with the usual first-beat and last-beat flags, and bit 63 if it is the
  packet's last vector.
- ``FORMAT`` fields of streams at or beyond the stream count are ignored by
  the lane. The top-level cases leave them 0, and some unit lane tones fill
  them with legal codes to show that they do not matter.
- ``rx_data[127:108]`` carries random bits in the mixed-format packets of the
  ``directed`` case, because those bits are ignored.

Survivor count
--------------

``K`` enters only the K-best selection, as the number of children taken at
each level. Every other step, and the QR engine, is independent of it, so the
QR unit cases are the same for every ``K``. The generator takes ``--k`` (4 to
12) and writes it into the first line of every case file.

``make cases`` reads the default of ``parameter int K`` in
``rtl/detector_lane/detector_lane.sv``, uses 8 when that file does not exist
yet, and fails when the file exists without a default. It then reruns the
generator into ``tests/cases/``. ``make model-check`` runs the self-checks.

Test cases
----------

The cases are written by::

  python3 model/gen_cases.py --k 8 --out tests/cases

Each case has its own fixed seed, so a rerun gives identical files. The whole
run takes about 3.5 s on one core. Every file begins with a ``//`` line that
names the generator and ``K``, which ``$readmemh`` skips.

Channels for the packets come from a four-tap delay line with an exponential
power profile over a 2048-point tone grid. Each column is scaled by its
modulation's normalization and all columns by one gain, which puts the
received samples 12 dB below full scale. Columns beyond the stream count are
zero. Noise is complex Gaussian at the stated signal-to-noise ratio per
stream and receive chain, and the received samples are rounded and clamped
to 12 bits.

============ ======= ======= ===== ====== ===== ===== =============================
case         packets hest    rx    llr    index EOP   content
============ ======= ======= ===== ====== ===== ===== =============================
directed     28      720     240   430    0     0     every modulation with 1 to 4
                                                      streams, N of 8 or 9, then 4
                                                      mixed formats in natural,
                                                      reversed and shuffled order
workload     1       5880    3920  15680  0     0     N = 1960, 2 symbols, four
                                                      1024-QAM streams, 36 dB
n234         1       702     468   936    0     0     N = 234, 2 symbols, two
                                                      64-QAM streams
backtoback   3       612     408   936    0     0     N = 64 16-QAM x4, N = 40
                                                      QPSK x1, N = 100 256-QAM x3
errors       5       240     160   288    6     3     N = 16, 2 symbols: indices
                                                      of 16 to 2047, a missing
                                                      flag, early flags, both
small        1       48      16    16     0     0     N = 16, 1 symbol, two
                                                      16-QAM streams
weak         6       87      29    45     0     0     1 to 6 tones with columns of
                                                      ``S`` -3 to -1, 2 to 4
                                                      streams
stale        6       2460    820   820    220   0     two sequences of N = 200,
                                                      10 and 200, one 16-QAM
                                                      stream, error tones first
============ ======= ======= ===== ====== ===== ===== =============================

The columns ``hest`` to ``EOP`` are the six lines of ``meta.hex`` after the
packet count. ``desc.hex`` holds ``TONES``, ``SYMBOLS`` and ``FORMAT`` for each
packet in push order. The directed case uses a moderate noise level per
modulation (8 dB for BPSK up to 35 dB for 1024-QAM). The workload channel
adds a fixed unitary part to the delay line (10% of the power scattered), so
that a four-stream 1024-QAM packet is mostly detectable.

The unit cases in ``tests/cases/unit/`` test the partitions alone:

=================== ===== =================================================
file                width lines
=================== ===== =================================================
``qr.hex``          128   7 a tone: estimate beats 0 to 2, factor columns 0
                          to 3
``lane_in.hex``     128   6 a tone: ``vec_data``, ``vec_format``, factor
                          columns 0 to 3
``lane_out.hex``    64    ``ceil(T/10)`` a tone: soft bits in 59:0, bit 61
                          on the tone's last beat
``qr_meta.hex``     32    tone count (400)
``lane_meta.hex``   32    tone count (440), beat count (756)
=================== ===== =================================================

The 400 QR tones cycle through ten kinds: Rayleigh channels at full and
reduced scale, unitary channels, a zero column inside the stream count or an
all-zero matrix, tiny estimates (magnitudes 1 to 3), full-scale estimates
with full-scale received samples, a repeated column (residual of rounding
noise only), a scaled identity with zero input or input halfway between grid
points (ties in the child order and in the selection), and energy in columns
beyond the stream count. Formats, shifts and noise (none to -5 dB) are
random. The lane gets the same tones plus 40 whose factor words have random
fields within the documented ranges (``G`` to +-511, ``S`` from -3 to 12,
``W`` of 0 or 64 to 255, ``Rp`` over the full 12 bits). Over the unit tones, every
``S`` from -3 to 12 occurs, ``G`` reaches the clamp at 512, ``Rp`` saturates,
``Z`` saturates, the search centre reaches its 12-bit clamp, and some tones
end with equal metrics among their survivors.

Self-checks
-----------

``tests/model/check_model.py`` runs 17 checks in under a second and ends with
a line such as ``17 passed, 0 failed``. It exits non-zero on any failure.

- Rounding and saturation, the inverse square root table against its formula
  and the inverse square root against ``1/sqrt(n)``.
- Field positions and round trips of the factor word, the estimate beats, the
  vector beat and ``FORMAT``.
- A zero column gives zero factors, and a column beyond the stream count
  changes neither the earlier factors nor the soft bits.
- Child order, the tie rules of the child order and of the selection, and the
  ceiling of the metric.
- K-best with ``K`` equal to the number of leaves against an exhaustive
  max-log search written apart from the tree code.
- Noiseless recovery of every sent bit for each modulation with 1 to 4
  streams on well-conditioned channels (random unitary channels, and for
  1024-QAM phase-rotated Hadamard channels, which are orthogonal in
  integers). Bit labels in the check are computed apart from the model.
- A model with the last Gray bit flipped must fail the recovery check.
- Flags, beat counts and counters of a small two-packet run.

Every check was seen to fail once against a broken copy of the model:
halves rounded down, one table entry changed, the Newton step's shift, ``S``
one bit off in the factor word, estimate entries transposed, the
end-of-packet bit moved, a zero column with a weight of 64, weights scaled by
unused columns, the sign of ``G``'s Q part, the child tie taken towards
``hi``, the selection tie taken by the highest parent, a parent dropped from
the selection, the metric ceiling at ``2**21 - 1`` and the error flag on the
first beat only.

Precision limits
----------------

The figures below come from::

  make precision

It runs ``tests/model/precision.py`` with ``K`` read from the lane's RTL, as
for the cases, in about 8 s. The inverse square root, rounded to 12 bits, is
within 5.7e-4 of ``1/sqrt(n)`` over every mantissa. Over 20,000 random
channels from full scale down to a few LSBs, the working columns reach
25,021, ``r`` 35,725 and ``q`` 1,024, inside their 17-bit and 12-bit
formats, while ``G`` reaches 512 before its clamp to 511 and the off-diagonal
terms reach 3,315 before their 12-bit clamp (on nearly dependent columns).

The table gives the noiseless bit error rate with ``K`` = 4, the built value,
over 200 tones per entry, and the largest rotation error (``Z`` against a
floating-point ``Q^H y / R_kk`` of the same integer estimates) in symbol
units. "Unitary" is a random unitary channel with the received samples 12 dB
below full scale, as in the packet cases. "Orthogonal" is a phase-rotated
Hadamard channel scaled to full scale. The table is the same at ``K`` = 8.

========== ========== ============== ============== ============== ==============
modulation channel    1 stream       2 streams      3 streams      4 streams
========== ========== ============== ============== ============== ==============
16-QAM     unitary    0, 0.016       0, 0.022       0, 0.022       0, 0.029
64-QAM     unitary    0, 0.022       0, 0.040       0, 0.070       0, 0.081
256-QAM    unitary    0, 0.035       0, 0.140       0, 0.217       0, 0.351
1024-QAM   unitary    0, 0.078       0, 0.451       0, 0.721       0.0003, 1.08
1024-QAM   orthogonal 0, 0.044       0, 0.044       0, 0.044       0, 0
========== ========== ============== ============== ============== ==============

BPSK and QPSK have no errors, and every modulation is exact on the
orthogonal channels. The three fraction bits of the QR engine's working
columns are what keeps four streams of 1024-QAM usable. The estimates are
scaled to the odd-integer grid, so with four 1024-QAM streams at 12 dB below
full scale their entries are only about 10 LSBs. Without the fraction bits
the rounding of each projection moved the rotation rows by a few percent,
and the same table read 12.8% for four streams of 1024-QAM and 1.1% for four
of 256-QAM. The remaining loss on four 1024-QAM streams comes from the 7
fraction bits of the off-diagonal terms. The normalized column ``q`` and the
inverse square root are held to 12 bits, which keeps the engine's
multipliers near 12 x 17 bits. Wider versions (``q`` with 14 fraction bits
and a 16-bit inverse square root) gave the same table within the noise of
the measurement (0.03% for four 1024-QAM streams).

The search centre has 4 fraction bits, and the child metric steps from one
frontier point to the next by additions (Arithmetic chapter, Tree). An
earlier definition kept 7 fraction bits and a saturated 13-bit distance, and
needed a squarer and a multiplier for every child. We compared the two on
noisy Gaussian channels with ``K`` = 8, all streams at the same modulation:

========== ======= ====== ========== ============ ============
modulation streams SNR    bits       bit errors,  bit errors,
                                     7 fraction   4 fraction
========== ======= ====== ========== ============ ============
16-QAM     4       12 dB  12,800     1.29%        1.39%
256-QAM    4       24 dB  25,600     4.77%        4.75%
16-QAM     2       12 dB  1,200      0.58%        0.75%
1024-QAM   4       30 dB  6,000      10.65%       10.67%
========== ======= ====== ========== ============ ============

Between 86% and 98% of the soft bits were identical. The differences in the
error rates are within the spread of the samples (about 170 errors in the
largest 16-QAM run), and the noiseless table above changed only for four
streams of 1024-QAM (0.0001 to 0.0003). The comparison was run once and is
not part of the checks, because the earlier definition is no longer in the
model.

