Top flow checks on doctored inputs
==================================

Two checks of the top's flow stop a stage on a bad input: the H-tree guide
check (``htree_guides.tcl``, sourced by the global route stage) and the GDS
stage's test for the partitions' own GDS (``gds.py``).

H-tree guides
-------------

The check was run in an OpenROAD session on the global-routed database of run
``pregel_demod_route_1``, and again after a guide on M4, 50 um long, was added
to ``clk_htree_west`` with ``odb::dbGuide_create $net $layer $layer
[odb::new_Rect 150000 210000 200000 211140] 0``::

  GOOD INPUT
  clk_htree_west       guides (dbu) M1 570 M2 1710 M3 1710 M4 1710 M5 1710 M6 1710 M7 70680
  PASSED
  DOCTORED INPUT: clk_htree_west given a 50 um guide on M4
  clk_htree_west       guides (dbu) M4 51710 M1 570 M2 1710 M3 1710 M5 1710 M6 1710 M7 70680
  FAILED: 1 H-tree nets are guided below M6

The pin stacks of the good database are at most 1.5 gcells (1,710 database
units) long on each layer, and the check fails on a guide longer than two.

Partition GDS
-------------

``gds.py`` was run on a DEF written from the same database, with no partition
GDS under ``build/views``. It stopped with exit status 1::

  no GDS for the partitions: build/views/detector_lane/detector_lane.gds build/views/qr_engine/qr_engine.gds
  run make top-gds-abstract for a top drawn with their abstracts

With ``abstract=1`` it wrote the top with the partitions drawn from their
LEF and a label ``ABSTRACT PARTITIONS`` on layer 235/1. The first such run
left the SRAMs and partitions empty and the libraries' unused cells as extra
top cells, because the LEF paths counted from the DEF's folder and the merge
kept every library cell. The script now makes the paths absolute, draws
macros from their LEF first and drops the unused cells. A standard cell of
the result (``DFFHQNx1_ASAP7_75t_R``) carries the kit's layers, gate and
implants included.
