Pregel-DEMOD
============

Pregel-DEMOD is a 4x4 MIMO-OFDM soft-output demodulator for 160 MHz Wi-Fi
capture in ASAP7 at 1.0625 GHz. It is built as one top level, ``pregel_demod``,
with one QR engine partition and four detector lane partitions.

.. toctree::
   :maxdepth: 2

   specification
   interface
   algorithm
   top
   detector_lane
   qr_engine
   floorplan
   top_floorplan
   model
   verification
   design_review
   integration
