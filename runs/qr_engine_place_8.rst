QR engine: carry chains in the stages and the ABC script
========================================================

Runs ``qr_engine_place_6`` to ``qr_engine_place_11`` took the QR engine RTL
from 6f30344 to 2df1b31 through ``make -f mk/flow.mk qr_engine-place`` (SS,
5% OCV, 30 ps uncertainty, ideal clocks, placement parasitics, four
threads). ``qr_engine_place_8`` and ``qr_engine_place_11`` ran the same stage scripts
by hand on netlists synthesized with a different ABC script, described
below. The
unplaced figures come from OpenSTA on the flow's netlist with the
partition's SDC.

Slices and carry chains
-----------------------

At 4b5f75e (run ``qr_engine_place_5``, -177 ps) every long path was a
multiplier slice or a squarer. Yosys's Booth pass builds each product with
its own final adder, a ripple of full adders, and the Han-Carlson map never
sees it. Written as a sum of radix-4 digit rows, the same slices go through
Yosys's carry-save tree and a Han-Carlson adder (6f30344). Registering the
slices in carry-save form (f76cb16) removed the carry chain from the first
multiplier stage altogether. The paths that were left end on one 27- to
30-bit addition each: the squarers and the energy sum, the projection sums,
the Newton stage, the complex products and the term bias. Placed at
f76cb16::

   Startpoint: pick_x_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_pivot.u_square_q.high_square[15]_reg
                               -159.6   slack (VIOLATED)

The 30-bit additions alone took about 590 ps unplaced, against the stage
budget of 665 ps, and a 30-bit adder synthesized alone with the flow's
commands reads the same. Its path is a chain of 13 OA21 cells, whether Yosys hands
ABC a Han-Carlson tree or a Kogge-Stone tree written out in RTL. ABC's
default script for a Liberty mapping with a delay target starts with
``strash; &get -n; &fraig -x; &put; scorr; dc2; dretime``, and ``dc2``
rewrites the prefix tree into a chain before the mapper sees it.

=================================== ============== ===============
30-bit adder alone, ``-D 200``,      flow's script  ``&nf``, buffer
arrival at the sum register                         and sizing only
=================================== ============== ===============
``+`` (Han-Carlson map)              659 ps         332 ps
Kogge-Stone written out              592 ps         305 ps
=================================== ============== ===============

ABC script
----------

We synthesized db17c50 with ``flow/common/synth.tcl`` unchanged except for
``abc ... -script FILE``, with two scripts. Script A is the default without
``dc2`` (and without ``retime``, which does nothing on a combinational
netlist)::

   strash; &get -n; &fraig -x; &put; scorr; dretime; strash; &get -n; &dch -f;
   &nf -D 700; &put; buffer; upsize -D 700; dnsize -D 700; stime -p

Script B keeps ``dc2`` and drops ``&dch -f``.

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - WNS (ps)
     - TNS (ns)
     - logic cells
     - area (um2)
   * - ``qr_engine_synth_narrow``
     - flow's (default)
     - -168.3
     - -13.1
     - 39,590
     - 6,333
   * - ``qr_engine_synth_abc_no_dc2``
     - A, without ``dc2``
     - +62.4
     - 0
     - 38,948
     - 6,371
   * - ``qr_engine_synth_abc_no_dch``
     - B, without ``&dch``
     - -176.2
     - -18.0
     - 39,310
     - 6,330

``dc2`` is the cause. Without it every stage meets 941 ps unplaced, with
fewer cells and 0.6% more area. The same script on the RTL of 6f30344, before
the carry-save slices, read -11.3 ps and 40,868 logic cells, so the
carry-save slices are kept.

Placed
------

``qr_engine_place_8`` placed the script-A netlist of db17c50 with the
flow's floorplan, grid, global placement and placement scripts
(``FLOW_OUT`` set to a scratch folder)::

   Startpoint: u_project_y.out_entry[8]_reg
   Endpoint: u_pivot.u_square_i.middle[16]_reg
                               -28.9   slack (VIOLATED)

The worst path runs from unit y's output register through the pivot source
select into the squarer (916 ps against 887 ps required). The next are the
other squarer products (-15 to -27 ps) and scan-enable pins of the delay
lines (-20 ps).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - cells
     - area (um2)
     - util.
     - SLVT
   * - ``qr_engine_place_5``
     - 4b5f75e
     - -177.2
     - -92.0
     - 46,962
     - 7,164
     - 57.9%
     - 7.5%
   * - ``qr_engine_place_6``
     - 6f30344
     - -166.4
     - -82.5
     - 42,702
     - 6,883
     - 58.1%
     - 6.5%
   * - ``qr_engine_place_7``
     - f76cb16
     - -159.6
     - -21.0
     - 44,122
     - 7,190
     - 58.3%
     - 3.0%
   * - ``qr_engine_place_8``
     - db17c50, ABC script A
     - -28.9
     - -1.4
     - 42,305
     - 7,125
     - 58.3%
     - 0.6%
   * - ``qr_engine_place_9``
     - db17c50
     - -160.4
     - -41.7
     - 43,079
     - 7,091
     - 58.4%
     - 5.4%
   * - ``qr_engine_place_10``
     - 2df1b31
     - -118.5
     - -35.4
     - 43,484
     - 7,140
     - 58.4%
     - 3.2%
   * - ``qr_engine_place_11``
     - 2df1b31, ABC script A
     - -26.3
     - -2.5
     - 42,586
     - 7,180
     - 58.3%
     - 0.5%

``qr_engine_place_9`` is db17c50 through the flow as it stands. Its worst
path is again ``pick_x_reg`` into ``u_pivot.u_square_q.high_square[15]_reg``,
and its TNS is twice that of ``qr_engine_place_7``, although the RTL only
narrowed sums between the two. With ``dc2`` the result moves by tens of
picoseconds from one netlist to the next. Hold was +12.4 to +12.6 ps before
the tree in every run.

The worst path of ``qr_engine_place_8`` led to 2df1b31, in which each pivot
source loads its own copy one cycle ahead and the squarers see an OR of three
flops. With the flow's synthesis that RTL placed at -118.5 ps
(``qr_engine_place_10``), the worst path now starting at unit y's copy,
``u_project_y.pivot_entry[28]_reg``, and ending in the squarer
``u_pivot.u_square_q.middle[16]_reg``. With ABC script A it placed at
-26.3 ps (``qr_engine_place_11``). There the squarers have moved off the top
of the list, the worst path is the term unit's operand select into its
multiplier (``u_project_x.sum_working_reg`` to
``u_term.u_scale.saved_sum[0][9]_reg``), and the next are scan-enable pins of
the multiplier and delay-line flops at -18 to -21 ps, which the scan-enable
tree sets. 6d4fb9a changes only the coding of one row for Icarus and gives the
same netlist. The repair stage of
``qr_engine_place_8`` took 113 s, against 332 to 443 s for the others.

What follows
------------

The placed goal of -47 ps is met only with script A, which is a change to the
common synthesis script that this record does not make. With the flow's
script the QR engine reads -118.5 ps at 2df1b31.

Not checked: placement of script A on the detector lane and the top, hold
after the clock tree, and routing.
