Lane final database without the ECO, and its sign-off run
=========================================================

The lane's ECO stage did not finish a route in this session (record
``detector_lane_eco_2``), so the final stage was run on the routed and filled
database of run ``detector_lane_route_2`` instead. ``flow/common/final.tcl``
took ``6_2_eco.odb`` as a link to ``6_1_fill.odb`` in a scratch build folder,
and the GDS, the picture and the four views (abstract, SS, TT, FF, each in a
session of its own) were written from it by the same scripts that ``make``
calls. ``make`` itself would run the ECO stage, so this database is not what
``make detector_lane-final`` builds. The full sign-off run followed, both
modes, 38 minutes at ``-j 4``.

The flow's figures of the final stage, at SS with 5% OCV on its extraction:

=========================== ==================================================
setup, SS                   -49.0 ps, TNS -1,660 ps
hold, SS / FF               -1.5 ps / -34.8 ps
insertion at SS             294.5 ps mean, 238.8 to 344.2 ps, 1,107 sinks
                            outside the 25 ps window
insertion at FF             171.7 ps mean, 151.5 to 214.7 ps
hold buffers                4,481, 3.69% of cell area (from the tree stage)
utilization                 56.7%
=========================== ==================================================

The sign-off run (``build/signoff/detector_lane``) passed design, bench,
coverage (100% of lines and branches), mutants, gatesim, size, equivalence,
rtl, crossings, placement, macros, grid, routing (0 router markers), antenna,
power (62.2 mW on the workload at TT, 38.2 mW of it the SRAMs' typical
figure, estimate), IR (0.34%), DRC (0 judged markers on 80 of 399 windows),
LVS, corners, parasitics, sdc, constrained and exceptions. It failed, besides
the pending rows that had gone stale:

- structure: ``test_mode`` unread (now under ``[[allow]]``; the check passes
  with it, run ``detector_lane_structure_1``)
- slack: setup -49.0 ps at SS (109 endpoints), hold -34.8 ps at FF
  (133 endpoints, column 2 bank 1's SRAM inputs)::

    fail hold/func/FF: -0.03476 ns (at least 0), g_column[2].u_column.pending_reg/QN to
      g_column[2].u_column.g_bank[1].u_sram.u_ram/ce_in; 133 of 21964 endpoints miss

- clocks: clock slew 81.0 ps at TT on 6 of 10,388 pins; skew 78.9 ps and port
  skew 21.3 ps pass
- electrical: 104 data pins over the slew limit at SS, the worst 597.6 ps
- record: no signed-off figures

The setup, hold and slew misses are what the ECO repairs on estimates (191
resized, 1,037 hold buffers, 106 buffers on 101 slew violations), so the
ECO's route is the next step. The views of this database are the ones the top
was signed off with (record ``pregel_demod_final_2``).
