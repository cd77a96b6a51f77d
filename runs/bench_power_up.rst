Testbench at power-up from a random start
=========================================

The sign-off run of the QR engine (``qr_engine_signoff_2``) failed its
gate-level check. Every bench run failed from the second random start, on the
synthesized and on the final netlist alike, and the ``idle`` run also failed
from the first random start and from all ones::

   BENCH FAIL directed at 1.412 ns (cycle 2): soft-bit beat ae5a1c3736e9da7c changed to valid 0 data ae5a1c3736e9da7c while llr_ready was low
   BENCH FAIL idle at 4019.482 ns (cycle 4271): soft-bit beats in an idle run

Cause
-----

The QR netlist plays no part. We built the bench on the RTL alone with
``--x-initial unique --x-assign unique`` and ran it with
``+verilator+rand+reset+2`` (seeds 1 to 3) and ``+verilator+rand+reset+1``
(all ones), and it failed in the same runs with the same lines.

At power-up the ``llr_`` port register and the spare entry behind it hold
random values, and they are reset only at the fourth ``clk`` edge, after the
two synchronizer edges and the first register of the reset pipeline. The
bench applied its hold rule for ``llr_`` from the first edge, and it counted
a beat taken while ``rst_n`` was still low as output of the ``idle`` run.
Both judged values that no reset had yet defined. The interface chapter gave
the edge at which the readies fall, but none for ``llr_valid``, and it did
not say that the outputs are undefined until the reset has acted.

Fix
---

The reset section of the interface chapter now states that ``llr_valid`` is
low after the fourth edge that follows the fall of ``rst_n``, and that with
``rst_n`` low from power-up these edges count from the first ``clk`` edge,
the three outputs being undefined before them.

The bench now treats the power-up reset as a core reset whose fall is at
time zero:

- the readies are judged from the fourth edge and ``llr_valid`` from the
  fifth, as in every other core reset (the latter was the 24th edge before,
  and was not judged at power-up at all),
- the hold check of ``llr_`` starts at the release,
- a beat taken during the reset is not counted as output,
- after the release the readies must stay low until the first push.

On a copy of the RTL in which ``llr_valid`` resets to 1, every run now fails
at power-up::

   BENCH FAIL directed at 4.235 ns (cycle 5): llr_valid high at clk edge 5 after rst_n fell

Results
-------

The RTL runs use the bench built with random start values, as above. Each
entry counts the twelve runs that pass from the random starts 1, 2 and 3 and
from all ones.

====================== ======================== ====================================
bench                  RTL, random starts       ``signoff --only gatesim``, QR engine
====================== ======================== ====================================
8e05bc7                11, 0, 12 and 11 of 12   12 of 12 runs fail on each netlist
                                                (run ``qr_engine_signoff_2``)
53b2637                12 of 12 from each start 24 of 24 items pass, 142 s
                                                (run ``qr_engine_gatesim_power_up``)
====================== ======================== ====================================

With its default start of zeros the bench passes all twelve runs before and
after (``tests/bench/run.sh``, 2.9 s for the runs).

The gate-level check of the top and of the lane has not run, because neither
has a final netlist yet. The APB outputs are not judged before ``presetn``
is released, since the bench starts no transfer before then.
