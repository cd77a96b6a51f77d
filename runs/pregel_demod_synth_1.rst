Top level: synthesis under the cell ceiling
===========================================

The top's own logic synthesized to 21,340 cells at commit 872b23e, against
the ceiling of 20,000, with ``make -f mk/flow_top.mk top-synth`` (partitions
and SRAMs as black boxes, RVT and LVT cells at SS, ABC at 941 ps). The same
command gives 16,964 cells at commit d262415. The cells line of the report,
before and after::

   21340 2.31E+04 cells
    5377 1.57E+03   DFFHQNx1_ASAP7_75t_R
   Chip area for module '\pregel_demod': 23089.107660

   16964 2.26E+04 cells
    4596 1.34E+03   DFFHQNx1_ASAP7_75t_R
   Chip area for module '\pregel_demod': 22638.352380

Where the cells were
--------------------

The flow flattens the top, so we split the count with a working copy of
``synth.tcl`` under ``build/`` that reads the RTL with ``read_slang
--keep-hierarchy`` and leaves out ``-flatten``. That copy is not part of the
flow, and its totals (21,963 before, 17,926 after) are higher than the flow's
because nothing is optimized across module boundaries.

- The four beat buffers took 2,265 cells each. Their head was an 8:1 mux
  behind a binary read index, about eight cells per bit column, on top of the
  two cells of load mux in front of every stored bit.
- The four lane channels took 1,031 cells each: 343 flip-flops, 346
  inverters on the flip-flops' QN outputs into the lane pins, and 282 AND
  gates that zeroed the fields of the other lanes' beats. The masking existed
  only so that synthesis would not merge four equal copies.
- The order queue (1,881), the symbol buffer (1,685) and the APB block
  (1,126) came next.

Changes
-------

- One copy of the vector and factor fields (``u_channel_bus``) drives the
  four lanes. Each lane keeps its own valids, credit pulses and returned
  beats (``u_channel_lane*``, about 145 cells each).
- The beat buffers keep their eight entries, which the lane's eight credits
  require (the derivation is in the top-level chapter). Their pointers are
  one-hot, so the head is an AND-OR of the entries: 2,030 cells each. A
  buffer that shifts towards a fixed head was also tried. It came to 2,228
  cells, because each bit then needs a three-way select, and it moves every
  entry on each read, so it was dropped.
- The output stage's data registers load on every free cycle, so that
  ``llr_ready`` only selects at the port registers (659 to 578 cells).

======================================== ============ ============
figure                                   872b23e      d262415
======================================== ============ ============
cells (the report's cells line)          21,340       16,964
flip-flops                               5,377        4,596
buffers                                  1,668        1,348
inverters                                2,337        1,465
standard-cell area (um2, SRAMs aside)    2,966        2,515
beat buffers, each (hierarchical copy)   2,265        2,030
lane channels, all four (hierarchical)   4,124        1,130
======================================== ============ ============

The count includes eleven partition and macro instances, 7 clock gates and
one tie cell.

Placement
---------

Each RTL step was placed with ``make -f mk/flow_top.mk top-place`` on the
interim partition views of the top-level placement record, with ideal clocks
and ``repair_timing`` as in the flow. Every figure here is therefore an
estimate. The previous record ended at WNS -44.6 ps and TNS -676 ps, with
``rx_valid_q`` into the buffer's word count, the index-error counter and the
merger's read index into the output stage as the worst paths.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - ``pregel_demod_place_shared_1``
     - 4bb6d5d
     - -26.7
     - -192
     - ``u_buffer.write_pointer[11]``
   * - ``pregel_demod_place_shared_2``
     - 7d4ede8
     - -37.7
     - -39
     - ``u_buffer.rx_ready``
   * - ``pregel_demod_place_shared_3``
     - e30a012
     - -48.4
     - -54
     - ``u_buffer.rx_ready`` from ``test_mode``
   * - ``pregel_demod_place_shared``
     - d262415
     - -22.4
     - -29
     - ``u_buffer.rx_ready`` from ``test_mode``

The first run showed the same cause three times over. The ``rx_`` port
register stands at the west pin, and its beat fanned out through 200 ps of
wire into adders and comparators in the spine::

  Startpoint: u_buffer.rx_valid_q$_DFF_P_
  Endpoint: u_buffer.write_pointer[11]$_SDFFE_PN0P_
     4   16.00   24.10   51.80  329.29 v wire1329/Y (BUFx12f_ASAP7_75t_R)
     4    7.27   88.74   95.53  443.81 v _20533_/Y (OR3x1_ASAP7_75t_R)
  ...                                         -26.74   slack (VIOLATED)

The word count, the write pointer and the error counters now step one cycle
later from registered events (the write strobe, the macro write data and a
registered dispatch), and the end marks are compared a cycle ahead. Each is
up to date wherever it is read, as the top-level chapter explains.
``llr_ready`` into ``llr_data`` (-11.4 ps) went with the output-stage change.

``rx_ready`` was left. ABC shared the ``accepted`` term with the buffer's
control, the placer put it in the spine, and the path ran from the pin to
the spine and back::

  Startpoint: u_buffer.rx_valid_q$_DFF_P_
  Endpoint: u_buffer.rx_ready$_SDFF_PN0_
     1   20.04  155.52  155.52 v u_buffer.rx_valid_q$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_R)
     2   15.81   93.46  351.62 v wire1234/Y (BUFx12f_ASAP7_75t_R)
     1    2.11   59.41  907.77 ^ wire8/Y (BUFx4f_ASAP7_75t_L)
  ...                                         -25.96   slack (VIOLATED)

``rx_ready`` is now prepared in the spine for both outcomes of the beat and
selected at the pin by its own copy of the ``rx_valid`` port register, on the
ungated clock so that synthesis keeps the two copies apart. That path is met
in the last run, and the worst register-to-register path is the order
queue's count at -7.0 ps, from its head through the merger's pop. The worst
path overall starts at ``test_mode``, which is static in ``func`` and given 5%
of the period in the SDC. It crosses the die to the reset synchronizer's test
bypass in the spine and returns to ``rx_ready``'s synchronous reset at the
west pin::

  Startpoint: test_mode (input port clocked by clk)
  Endpoint: u_buffer.rx_ready$_SDFF_PN0_
     2   26.55   24.21   61.26  353.91 v wire1432/Y (BUFx16f_ASAP7_75t_R)
     1    2.16   15.16   33.67  904.12 ^ wire7/Y (BUFx4f_ASAP7_75t_L)
  ...                                         -22.36   slack (VIOLATED)

This path was not changed, since the ready must fall at the synchronizer's
own edge. The worst lane input from the shared channel copy has 111 ps of
slack against its 65% budget (``u_lane2/vec_data[79]``), and the worst QR
engine input 279 ps. Hold reads -20.2 ps before the tree, as before. The
last run's placed design area is 137,135 um2 at 70%, partitions counted as
macros. ``signoff run --early`` on that database passes lock, placement,
exceptions, constrained and sdc.

Full-buffer test
----------------

No bench run fills the symbol buffer, so the room terms of the new
``rx_ready`` were untested. The top's smoke test (``tests/unit/top/run.sh``)
now pushes a packet of 2,048 tones and 3 symbols, sends its vectors without
estimates, checks that exactly 4,096 are taken and that ``rx_ready`` stays
low, and then sends the estimates and checks every soft-bit beat. It passes,
60 of 60. With the ``word_count != 4095`` term taken out of ``ready_taken``
in a working copy, it fails as it should::

  FAIL full buffer: 4097 vectors taken, expected 4096 (at 16765370)
  59 passed, 1 failed

Not checked
-----------

- ``signoff run signoff/pregel_demod.toml --only size`` cannot run yet. It
  stops at the partitions' slow views, which the partition flows have not
  made::

    error run: corner SS: there is no file build/views/detector_lane/detector_lane_ss.lib

  The figures above are the flow's own count, which includes the buffers
  that the sign-off figure sets aside.
- The placements use the interim partition views, so paths inside the
  partitions and their real pin positions are not seen.
- A run with the end marks registered, before the ``rx_ready`` split, was
  placed from the working tree (WNS -26.8 ps, TNS -48 ps) and has no commit.
