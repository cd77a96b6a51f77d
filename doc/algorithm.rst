Arithmetic of the demodulator
=============================

Pregel-DEMOD detects up to four spatial streams per tone from four receive
chains. The QR engine factors each tone's channel matrix once per packet, and
a detector lane rotates every received vector of that tone, searches the
real-valued tree with a K-best search and forms max-log soft bits. Every
operation below is on integers, so the Python model in ``model/`` and the RTL
agree bit for bit. The model is the reference wherever this text is unclear.

Notation
--------

- ``rnd(x, n)`` is ``(x + 2**(n-1)) >> n`` for ``n >= 1`` and ``x`` for
  ``n = 0``, with an arithmetic (floor) shift. Halves round up.
- ``satB(x)`` clamps ``x`` to the signed range of ``B`` bits,
  ``[-2**(B-1), 2**(B-1)-1]``.
- ``bitlen(n)`` is the number of bits of a positive integer (Python's
  ``int.bit_length``).
- A complex value has an I (real) and a Q (imaginary) part of the stated
  width. Complex products are formed exactly and summed before any rounding.

Scaling convention
------------------

The channel estimates are scaled to the odd-integer constellation grid. The
received vector is ``y = H x + n`` where every symbol component of stream
``j`` is an odd integer ``a`` in ``{-(M-1), ..., -1, 1, ..., M-1}`` for its
``M``-PAM dimension (``M`` = 2, 2, 4, 8, 16, 32 for BPSK, QPSK, 16-, 64-,
256- and 1024-QAM). BPSK uses the I dimension only, and its Q component is 0.
The channel estimator ahead of the demodulator applies the modulation's
normalization to each column of ``H``.

QR engine
---------

Inputs are ``h[i][j]``, row ``i`` (receive chain) and column ``j`` (stream),
12-bit signed I and Q. The engine always factors all four columns. A column
that is all zero gives zero factors, and a column beyond the packet's stream
count does not change the factors of the columns before it.

Working columns ``a[j][i]`` start as ``h[i][j] << 3`` and are 17-bit signed
complex values with three fraction bits. They never overflow, because every
component is bounded by the column norm (at most 8 x 5,793 = 46,344). The
fraction bits keep the rounding of each projection small against estimates
of only a few LSBs, which is the normal case for four streams of 1024-QAM on
the odd-integer grid.

For ``k = 0, 1, 2, 3`` in order:

1. Column energy ``n = sum_i (re(a[k][i])**2 + im(a[k][i])**2)``, at most
   31 bits unsigned. A nonzero ``n`` of column 0 is at least 64. A later
   column that the projections of step 4 leave nearly dependent on the
   earlier ones can keep an energy of 1 to 63.
2. If ``n = 0``: ``Y = 0`` and ``s = 0``, ``m = 0``. Otherwise
   ``s = (bitlen(n) - 1) >> 1``, and ``m = n << (14 - 2s)`` when
   ``2s <= 14``, else ``m = n >> (2s - 14)``, so that ``m`` lies in
   ``[2**14, 2**16)``. Then, with ``t = m >> 10`` (16 to 63):

   - ``Y0 = LUT[t]``, the table below, ``round(32768 / sqrt((t + 0.5) / 16))``
   - ``e = (m * Y0 * Y0) >> 28``
   - ``Y1 = (Y0 * (3 * 2**16 - e)) >> 17``, at most 16 bits unsigned
   - ``Y = rnd(Y1, 4)``, at most 12 bits unsigned (2048 at most)

   ``Y * 2**-(s+11)`` approximates ``1/sqrt(n)``, and ``Rkk`` stands for
   ``sqrt(n)``. Neither ``Rkk`` nor ``n`` leaves the engine.
3. ``q[k][i] = rnd(a[k][i] * Y, s + 1)`` for each part, 12-bit signed with 10
   fraction bits (the normalized column).
4. For each ``j > k``:

   - ``r = rnd(sum_i conj(q[k][i]) * a[j][i], 10)``, 17-bit signed complex
   - ``a[j][i] = a[j][i] - rnd(q[k][i] * r, 10)`` for each ``i``
   - the scaled off-diagonal term ``Rp[k][j] = sat12(rnd(r * Y, s + 4))`` for
     each part: 12-bit signed with 7 fraction bits, ``r / Rkk``.

5. The rotation row ``G[k][i] = sat10s(rnd(conj(q[k][i]) * Y, 12))`` for each
   part, where ``sat10s`` clamps to ``[-511, 511]``. ``G[k][i] * 2**-(s+9)``
   approximates ``conj(q[k][i]) / Rkk`` in units of ``a``.
6. The metric weight mantissa ``W[k] = m >> 8`` (0, or 64 to 255), standing
   for ``Rkk**2`` up to the common factor ``2**(2s-6)``, and the exponent
   ``S[k] = s - 3`` (-3 to 12), or 0 when ``n = 0``. With ``a`` eight times
   ``h``, ``G[k][i] * 2**-(S[k]+9)`` approximates ``conj(q[k][i]) / Rkk`` in
   units of the estimates.

The 48 entries of ``LUT[t]`` for ``t = 16 ... 63``::

  32268 31332 30474 29682 28949 28268 27632 27038 26481 25956 25462 24994
  24552 24132 23733 23354 22992 22646 22315 21999 21695 21404 21124 20855
  20596 20346 20106 19873 19649 19431 19221 19018 18821 18630 18444 18264
  18090 17920 17755 17594 17438 17285 17137 16992 16851 16714 16579 16448

Factor word
-----------

The factors of one tone are 512 bits, sent as four 128-bit beats and stored
by column in the lane's factor memory. Beat and column ``c`` holds row ``c``
of the rotation and a quarter of the off-diagonal terms:

========== ====== =====================================================
bits       width  field
========== ====== =====================================================
19:0       20     ``G[c][0]``: I in 9:0, Q in 19:10
39:20      20     ``G[c][1]``
59:40      20     ``G[c][2]``
79:60      20     ``G[c][3]``
83:80      4      ``S[c] + 3`` (0 to 15)
91:84      8      ``W[c]``
127:92     36     slice ``c`` of the off-diagonal field ``P``
========== ====== =====================================================

``P`` is 144 bits, ``{beat3[127:92], beat2[127:92], beat1[127:92],
beat0[127:92]}``. It holds six 24-bit entries, entry ``e`` at bits
``24e+23 : 24e`` with I in the low 12 bits: ``Rp[0][1]``, ``Rp[0][2]``,
``Rp[0][3]``, ``Rp[1][2]``, ``Rp[1][3]``, ``Rp[2][3]`` for ``e = 0 ... 5``.

Detector lane
-------------

The lane receives the four chains ``y[i]`` (12-bit signed I and Q), the
tone's factor word and the packet's format: stream count ``Ns`` (1 to 4) and,
for each stream, the modulation and a soft-bit shift ``sh`` (0 to 15).

Rotation
~~~~~~~~

For each stream ``k < Ns``::

  acc[k] = sum_i G[k][i] * y[i]                (exact complex sum)
  Z[k]   = sat14(rnd(acc[k], S[k] + 3))         (each part, 6 fraction bits)

Weights
~~~~~~~

With ``Smax`` the largest ``S[k]`` over ``k < Ns``, the weight of stream
``k`` is ``w[k] = W[k] >> (2 * (Smax - S[k]))``.

Tree
~~~~

The tree has ``2 Ns`` real levels, taken stream by stream from ``k = Ns-1``
down to 0, the I dimension first and then the Q dimension. A path holds its
partial metric ``D`` (20 bits unsigned) and the symbols decided so far. The
search starts from one root path with ``D = 0``.

The centre of stream ``k`` for a path is computed once, at its I level, and is
shared by both dimensions::

  C = (Z[k] << 1) - sum_{j = k+1 .. Ns-1} Rp[k][j] * x[j]      (7 fraction bits)

where ``x[j]`` is the path's complex symbol of stream ``j``. ``C`` is exact and
fits 21 bits signed. The search uses it with 4 fraction bits, held to 12
bits::

  c = sat12(C >> 3)

Level I takes ``c`` from ``re(C)`` and level Q from ``im(C)``. Neighbouring
symbols are 32 apart in these units.

Metric of a child with symbol ``a``::

  d   = c - 16 a
  inc = (w[k] * d * d) >> 6
  D'  = min(D + inc, 2**20 - 1)

``d`` is not saturated. Its magnitude stays below 3,100, and any child with
``inc`` of ``2**20`` or more has ``D' = 2**20 - 1``.

Children of a path at a level with ``M``-PAM, in this order:

- ``M = 1`` (the Q level of BPSK): one child,
  ``a = 0``.
- Otherwise the first child is ``a0 = 2 * (c >> 5) + 1``, clamped to
  ``[-(M-1), M-1]``. Two frontiers ``lo = a0 - 2`` and ``hi = a0 + 2``
  follow. A frontier is valid while it stays within ``[-(M-1), M-1]``. The
  next child is ``lo`` when only ``lo`` is valid, or when both are valid and
  ``D'`` of ``lo`` is at most ``D'`` of ``hi``. Otherwise it is ``hi`` if
  valid. Taking a frontier moves it one point outwards (``lo -= 2`` or
  ``hi += 2``). The list ends when neither is valid.

Each list is in order of non-decreasing ``D'``. The lane steps a frontier
without a multiplier, because ``(w (d + 32)**2) >> 6`` is exactly
``((w d**2) >> 6) + w (d + 16)`` and the step itself grows by ``32 w`` on
each move.

In the K-best selection at each level, the parents are the previous level's
survivor list, numbered from 0 in their order. Each parent offers its next child in
the order above. ``K`` times, the offered child with the smallest ``D'`` is
taken (ties go to the lowest parent number) and appended to the new survivor
list, and its parent then offers its following child. A parent whose list has
ended offers nothing. When no parent offers a child, the new list is shorter
than ``K``. The new list, in the order taken, is the next level's parent list.

Soft bits
~~~~~~~~~

Each dimension with ``M >= 2`` carries ``B = log2(M)`` bits of the Gray code
``g = u ^ (u >> 1)`` of ``u = (a + M - 1) / 2``, most significant bit first
(``b0``). BPSK's single bit is the I dimension's. For each bit, over the final
survivor list::

  L = min D over paths with the bit at 1  -  min D over paths with the bit at 0

The soft bit is ``sat6s(rnd(L, sh))``, clamped to ``[-31, 31]``, with ``sh``
the stream's shift. Positive values favour 0. When no survivor carries the
bit at 1 the soft bit is +31, and when none carries it at 0 it is -31.

A tone's soft bits are ordered by stream (0 first), and within a stream the I
dimension's bits ``b0, b1, ...`` come before the Q dimension's. The tone has
``T`` soft bits in all, at most 40.
