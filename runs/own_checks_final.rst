Own sign-off scripts on the final databases
===========================================

The own scripts ran with ``OWN_STAGE=final`` on the final databases of runs
``pregel_demod_final_2`` (top), ``detector_lane_final_noeco`` (lane) and
``qr_engine_tree_1`` (QR engine): each level's final netlist, its SPEF of
the final stage, and the top's SPEF. Neither the top nor the lane carries its
ECO's repairs. The lines of each script are in ``own_checks_final.txt``.

=============================== ============================== ==========
figure                          result                         target
=============================== ============================== ==========
scan shift, 24 chains           24 of 24, 55,166 flops, 17.1   every chain
                                min in two simulations
flat setup at SS                -307.7 ps at the top's outputs  >= 0
                                (rx_ready), -51.0 ps inside the
                                lanes, -50.7 ps lane to top
flat hold at SS / FF            -507.4 / -304.6 ps, from the    >= 0
                                scan and data inputs; lane to
                                top -41.8 / -16.1 ps
insertion, clk pin to sinks     654.0 ps SS, 494.4 TT, 402.8 FF <= 595 ps
skew of the whole design        184.0 ps SS, 125.1 TT, 95.3 FF  <= 100 ps
pin to tap                      245.5 ps SS, 190.4 TT, 157.3 FF <= 200 ps
tap spread                      13.8 ps SS                      <= 20 ps
hold buffers                    3.49% of cell area, 0.77% on    < 10%
                                SRAM inputs
SLVT share                      0.9% of cells                   <= 25%
idle power                      4.74 mW against 281.46 mW of    <= 15%
                                standard cells at full load,
                                1.7% (SRAMs 72.0 mW in both)
utilization                     lane 56.7%, QR engine 60.8%     54%, 58%
                                (final, with tree and hold
                                buffers)
channels                        11.91 um at most at the top     <= 12 um
=============================== ============================== ==========

The flat worst paths all start or end at the top's ports. The script times a
port against the ideal clock edge, while the registers behind it are clocked
390 to 650 ps later, so those paths fail by about the insertion. Sign-off
instead counts a port's budget from the registers' mean arrival. Between
registers the flat session agrees with the levels' own runs: the lanes'
outputs into the top miss setup by up to 50.7 ps and hold by up to 41.8 ps at
SS, and the paths from the top into the partitions meet both.

The insertion and skew figures are the lane's tree below a tap that sits 230
to 245 ps from the pin at SS, so the pin-to-tap and below-tap misses add up to
the 654 ps. The lane's sinks spread 238.8 to 344.2 ps below its pin, and the
top's 288.9 to 415.9 ps, which sets the 184 ps skew at SS.

The utilization check first read 79.7% and 100% on the filled databases,
because it counted filler and decap cells. They are now left out. The
partitions' final utilization exceeds the floorplan targets by the clock tree
and hold buffers; the targets were met at placement (runs
``detector_lane_polarity_place_1``, ``qr_engine_nomem_place_2``).

Power rests on the SRAMs' typical-only models and on register activity from
the RTL runs propagated through the logic, so it is an estimate.
