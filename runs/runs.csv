run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
pregel_demod_place_first,pregel_demod,place,-678.5,-82555.4,-20.2,,,136773,-
pregel_demod_place_budget,pregel_demod,place,-272.8,-71212.0,-20.2,,,137168,-
pregel_demod_place_repair,pregel_demod,place,-58.9,-160.0,-20.2,,,137163,-
pregel_demod_place,pregel_demod,place,-35.5,-251.5,-20.2,,,137720,078f0b7
scan_enable_tree,qr_engine,place before timing repair,-1132.2,,,,,,9adb920
detector_lane_synth_1,detector_lane,synth,,,,,,32452,27e5550
qr_engine_place_1,qr_engine,place before timing repair,-934.7,-973279.8,,,,8265,f2d1d0c
qr_engine_place_2,qr_engine,place at timing repair start,-926.8,-481488.2,,,,,2f347e2
qr_engine_synth_adders_default,qr_engine,synth unplaced,-441.3,-141041.7,,,,6459,f2d1d0c
qr_engine_synth_adders_han_carlson,qr_engine,synth unplaced,-244.7,-48312.6,,,,6479,f2d1d0c
qr_engine_synth_adders_lvt_flops,qr_engine,synth unplaced,-230.6,-40371.0,,,,6478,f2d1d0c
qr_engine_place_3_gain,qr_engine,place after repair_design,-819.7,-236014.4,,,,,4b5f75e
qr_engine_place_3,qr_engine,place,-202.4,-96037.4,12.4,,,7168,4b5f75e
qr_engine_synth_booth,qr_engine,synth unplaced,-182.4,-32031.3,,,,6478,4b5f75e
qr_engine_synth_no_booth,qr_engine,synth unplaced,-145.5,-21726.0,,,,6700,4b5f75e
qr_engine_place_4,qr_engine,place,-217.6,-100237.3,12.6,,,7403,4b5f75e
detector_lane_place_1,detector_lane,place,-1797.1,-8925203.5,12.5,,,17325,9a9b606
detector_lane_groute_1,detector_lane,global route,-2483.9,-10073808.0,,3409,,17325,9a9b606
qr_engine_place_5,qr_engine,place,-177.2,-91975.2,12.6,,,7164,4b5f75e
pregel_demod_place_channels,pregel_demod,place,-44.6,-675.9,-20.2,,,,119dca9
detector_lane_place_2,detector_lane,place,-1287.4,-6858967.0,12.5,,,17206,9a9b606
detector_lane_groute_2,detector_lane,global route,-1566.7,-7590863.8,,4979,,17206,9a9b606
pregel_demod_synth_1,pregel_demod,synth,,,,,,2515,d262415
pregel_demod_place_shared_1,pregel_demod,place,-26.7,-192.5,-20.2,,,,4bb6d5d
pregel_demod_place_shared_2,pregel_demod,place,-37.7,-38.9,-20.2,,,,7d4ede8
pregel_demod_place_shared_3,pregel_demod,place,-48.4,-54.4,-20.2,,,,e30a012
pregel_demod_place_shared,pregel_demod,place,-22.4,-29.4,-20.2,,,137135,d262415
detector_lane_synth_2,detector_lane,synth,,,,,,7280,f1edaed
detector_lane_place_3,detector_lane,place,-728.2,-1230675.4,12.5,,,8177,badc625
detector_lane_groute_3,detector_lane,global route,-856.6,-1447454.2,,576,,8177,badc625
detector_lane_place_4,detector_lane,place,-655.4,-993534.6,12.6,,,8428,f1edaed
detector_lane_groute_4,detector_lane,global route,-694.8,-1173264.4,,332,,8428,f1edaed
detector_lane_place_5,detector_lane,place,-363.2,-741729.4,12.6,,,8434,7e3f8fa
detector_lane_groute_5,detector_lane,global route,-408.3,-910563.6,,272,,8434,7e3f8fa
detector_lane_place_6,detector_lane,place,-707.4,-1003251.0,12.6,,,8448,-
detector_lane_groute_6,detector_lane,global route,-741.4,-1179523.0,,364,,8448,-
detector_lane_place_7,detector_lane,place,-363.2,-741729.1,12.6,,,8434,c9196f0
detector_lane_groute_7,detector_lane,global route,-408.3,-908251.4,,337,,8434,c9196f0
detector_lane_size_k4,detector_lane,synth,-734.6,-836465.3,,,,,15ff23e
detector_lane_size_k8,detector_lane,synth,-1231.3,-2336589.5,,,,,15ff23e
qr_unit_random_start,qr_engine,unit bench from random flop values (0 of 5 before the launch wait),,,,,,,872b23e
qr_engine_synth_polarity,qr_engine,synth unplaced,-222.0,-46112.2,,,,6351,3a10d54
qr_engine_synth_rows,qr_engine,synth unplaced,-148.8,-24567.6,,,,6179,6f30344
qr_engine_place_6,qr_engine,place,-166.4,-82547.5,12.4,,,6883,6f30344
qr_engine_synth_carry_save,qr_engine,synth unplaced,-117.5,-7111.2,,,,6433,f76cb16
qr_engine_place_7,qr_engine,place,-159.6,-20994.2,12.6,,,7190,f76cb16
qr_engine_synth_narrow,qr_engine,synth unplaced,-168.3,-13066.2,,,,6333,db17c50
qr_engine_synth_abc_no_dc2,qr_engine,synth unplaced (ABC script without dc2),62.4,0.0,,,,6371,db17c50
qr_engine_synth_abc_no_dch,qr_engine,synth unplaced (ABC script without &dch),-176.2,-17994.7,,,,6330,db17c50
qr_engine_place_8,qr_engine,place (ABC script without dc2),-28.9,-1379.5,12.5,,,7125,db17c50
qr_engine_place_9,qr_engine,place,-160.4,-41719.2,12.5,,,7091,db17c50
qr_engine_synth_copies,qr_engine,synth unplaced,-124.3,-8519.9,,,,6375,2df1b31
qr_engine_synth_copies_abc_no_dc2,qr_engine,synth unplaced (ABC script without dc2),80.6,0.0,,,,6419,2df1b31
qr_engine_place_10,qr_engine,place,-118.5,-35447.1,12.4,,,7140,2df1b31
qr_engine_place_11,qr_engine,place (ABC script without dc2),-26.3,-2527.5,12.5,,,7180,2df1b31
detector_lane_place_8,detector_lane,place,-282.7,-451903.2,12.4,,,8492,95acb03
detector_lane_groute_8,detector_lane,global route,-345.8,-584839.6,,70,,8492,95acb03
pregel_demod_cts_first,pregel_demod,cts (hold repair stopped),-356.6,-104490.1,,,,,-
pregel_demod_cts_crossings,pregel_demod,cts,-257.0,-39175.6,10.0,,,,d02ea01
pregel_demod_cts_1,pregel_demod,cts,-133.7,-7369.9,8.1,,,,3ff558a
pregel_demod_groute_1,pregel_demod,global route,-4.9,-9.0,10.0,0,,,3ff558a
pregel_demod_route_1,pregel_demod,detailed route (killed out of memory at 23.5 GB),,,,,,,54009c5
pregel_demod_route_2,pregel_demod,detailed route with fillers after routing (stopped at 17.4 GB),,,,,,,891826b
pregel_demod_route_probe,pregel_demod,detailed route without the double-width rule (stopped at 11.7 GB),,,,,,,68299e9
qr_engine_cts_1,qr_engine,clock tree,-153.4,-63390.2,6.5,,,7388.9,b447d6e
qr_engine_groute_1,qr_engine,global route,-192.9,-110264.4,8.5,0,,7405.2,b447d6e
qr_engine_droute_1,qr_engine,detailed route (database lost to a report error),,,,,0,,b447d6e
qr_engine_route_1,qr_engine,final (routed and extracted),-163.7,-41853.5,5.9,0,0,7405.2,b58aadd
qr_engine_eco_1,qr_engine,ECO root delay buffer (route stopped with DRT-1231),,,,,,,c43ae15
qr_engine_signoff_1,qr_engine,sign-off (SIGNOFF FAIL),-163.7,,6.4,,0,7405.2,b58aadd
qr_engine_place_12,qr_engine,place,-26.3,-2527.5,12.5,,,7180,32af8da
own_checks_placed,pregel_demod,place flat SS,-1287.4,-22980063.3,-20.2,,,,06e7f1f
own_checks_placed_ff,pregel_demod,place flat FF,,,-16.1,,,,06e7f1f
qr_engine_route_2,qr_engine,final,-8.7,-22.9,6.0,0,0,7436,111cb1c
pregel_demod_route_3,pregel_demod,detailed route pass 1 on the kit's rail V1 arrays (probe; stopped at 14.4 GB before 20%),,,,,,,4ced46b
pregel_demod_route_4,pregel_demod,detailed route pass 1 with the rail V1 arrays removed (probe; 6.6 GB at 20%; stopped),,,,,,,4ced46b
pregel_demod_cts_2,pregel_demod,cts (hold repair stopped at the buffer cap),-258.2,-12000.0,-97.1,,,,6a7e56f
pregel_demod_groute_2,pregel_demod,global route,-189.8,-15381.0,10.1,0,,,6a7e56f
pregel_demod_route_5,pregel_demod,detailed route pass 1 with fillers placed first (stopped at 10.0 GB at 15%),,,,,,,6a7e56f
pregel_demod_route_6,pregel_demod,detailed route pass 1 with thinned rail V1 and fillers after (15473 violations; peak 9.7 GB; stopped in pass 2),,,,,15473,,f2070c7
qr_engine_signoff_2,qr_engine,sign-off (SIGNOFF FAIL),-8.7,-22.9,6.0,,0,7435.7,a113d1f
bench_power_up,pregel_demod,bench on RTL from random starts 1 to 3 and all ones (48 of 48 runs pass; 34 of 48 at 8e05bc7),,,,,,,53b2637
bench_bad_llr_reset,pregel_demod,bench on RTL with llr_valid reset to 1 (every run fails at clk edge 5 of the power-up reset),,,,,,,53b2637
bench_tb_fix,pregel_demod,tests/bench/run.sh (12 of 12 BENCH PASS in 2.9 s and cycles_per_tone 4.000),,,,,,,53b2637
qr_engine_gatesim_pending_row,qr_engine,signoff gatesim with the pending row still in (24 of 25 items; the row itself fails as nothing fails under it),,,,,,,53b2637
qr_engine_gatesim_power_up,qr_engine,signoff gatesim on the synthesized and final netlists (24 of 24 items pass in 142 s),,,,,,,53b2637
pregel_demod_mutants_before_drip,pregel_demod,signoff mutants (29 of 30 and 18 of 20 caught in 898 s),,,,,,,8e05bc7
pregel_demod_mutants_drip,pregel_demod,signoff mutants (29 of 30 and 19 of 20 caught in 815 s),,,,,,,53b2637
lane_hold_unit,detector_lane,tests/unit/detector_lane/hold.sh (4 of 4 pass; 0 of 4 with either lane survivor put in; drain of 100% fails),,,,,,,53b2637
ci_parts_tb_fix,pregel_demod,make model-check cases-check design-check unit-top signoff-quick (all pass at every level),,,,,,,53b2637
detector_lane_synth_3,detector_lane,synth (clock gating),,,,,,6281,2472bc0
detector_lane_place_16,detector_lane,place (clock gating),-272.0,-555069.0,12.4,,,7219,-
detector_lane_groute_16,detector_lane,global route (clock gating),,,,299,,7219,-
detector_lane_place_16_muxes,detector_lane,place (selectors and FIFO keep their muxes; scan_en tree; repair reach 900),-409.1,-456026.6,12.5,,,7340,-
detector_lane_groute_16_muxes,detector_lane,global route,-430.9,-537736.9,,167,,7340,-
detector_lane_place_16_scan_tree,detector_lane,place (scan_en tree; repair reach 900),-324.6,-322995.3,12.4,,,7233,2472bc0
detector_lane_groute_16_scan_tree,detector_lane,global route,-366.4,-398933.7,,263,,7233,2472bc0
detector_lane_place_17,detector_lane,place (routability-driven global placement),-357.8,-318905.2,12.4,,,7246,f94f542
detector_lane_groute_17,detector_lane,global route,-382.5,-384086.3,,0,,7246,f94f542
detector_lane_cts_1,detector_lane,clock tree (SRAM pins on the nearest leaf),-224.3,-389748.7,3.1,,,9036,afcd8fc
detector_lane_cts_2,detector_lane,clock tree (top row R180; SRAM clock drivers),-247.1,-446599.9,5.4,,,8681,cf2f770
detector_lane_groute_cts_2,detector_lane,global route after the tree,-370.2,-598365.1,8.9,0,,8696,cf2f770
detector_lane_cts_3,detector_lane,clock tree (gated netlist),-310.2,-263968.6,-8.2,,,8175,7143ec4
pregel_demod_place_qr_views,pregel_demod,place (routed QR engine views; lanes interim),-50.5,-77.2,-7.0,,,,ac73994
pregel_demod_cts_3,pregel_demod,cts on the routed QR engine views (tap spread 79.6 ps; hold repair stopped at the buffer cap),-276.0,-6999.9,-279.5,,,,ac73994
pregel_demod_place_scan,pregel_demod,place with the top's four scan chains (interim views),-16.5,-167.9,-7.0,,,,ac73994
pregel_demod_cts_4,pregel_demod,cts with the top's scan chains (tap spread 32.5 ps; hold repair stopped at the buffer cap),-93.6,-9036.9,-142.9,,,,ac73994
pregel_demod_scan_1,pregel_demod,own scan shift of chains 20 to 23 on the placed netlist (4 of 4 pass; fails on two doctored copies),,,,,,,ac73994
detector_lane_cts_4,detector_lane,clock tree (gated branches balanced; scan by clock net),-306.2,-282478.8,-12.4,,,7837,9ef34e9
detector_lane_rtl_place_1,detector_lane,place,-399.3,-774812.8,12.4,,,8905,-
detector_lane_rtl_place_2,detector_lane,place,-119.8,-127165.0,12.4,,,9881,-
detector_lane_rtl_place_3,detector_lane,place,-113.3,-45472.9,12.4,,,9787,6b90b9a
detector_lane_rtl_place_4,detector_lane,place,-53.1,-8203.3,12.4,,,9838,326f7dc
detector_lane_rtl_place_5,detector_lane,place,-86.5,-14656.0,12.5,,,9890,03d1eac
detector_lane_rtl_place_6,detector_lane,place,-78.0,-34256.4,12.4,,,9894,-
detector_lane_rtl_place_7,detector_lane,place,-75.8,-10320.3,12.5,,,9875,2ce836d
detector_lane_rtl_place_8,detector_lane,place,-125.3,-60372.4,12.4,,,9889,84f9247
detector_lane_rtl_place_9,detector_lane,place (synthesis target 550 ps in a scratch copy of the flow settings),-89.9,-8947.2,12.4,,,9890,84f9247
detector_lane_rtl_place_10,detector_lane,place,-96.4,-42666.6,12.4,,,10081,bc8b1a8
detector_lane_rtl_groute_10,detector_lane,global route,-135.2,-90150.0,,51,,10081,bc8b1a8
detector_lane_rtl_place_11,detector_lane,place (main's flow at 74b510b in a scratch copy: clock gating and routability-driven placement),-95.6,-4774.7,12.5,,,8509,bc8b1a8
detector_lane_rtl_place_12,detector_lane,place,-57.8,-13267.9,12.4,,,10073,4117b68
detector_lane_rtl_place_13,detector_lane,place (main's flow at 74b510b in a scratch copy: clock gating and routability-driven placement),-44.4,-76.1,12.4,,,8509,4117b68
pregel_demod_mutants_3,pregel_demod,mutants 28 of 30 and 19 of 20 (lane with the 28-cycle stream; bench with the drip),,,,,,,0e2ac93
detector_lane_place_20,detector_lane,place (28-cycle stream; clock gating; routability-driven),-44.4,-76.1,12.4,,,8509,0e2ac93
detector_lane_groute_20,detector_lane,global route of the placed lane (review R1),,,,151,,8509,0e2ac93
detector_lane_cts_5,detector_lane,clock tree (28-cycle stream),-3.8,-27.5,-2.0,,,9203,0e2ac93
detector_lane_groute_cts_5,detector_lane,global route after the tree (129 overflow before hold repair; GRT-0232 after it),,,,129,,9203,0e2ac93
detector_lane_polarity_synth_0,detector_lane,synth (main's RTL at 0e2ac93: 52301 cells; 6399 inverters; 49878 logic cells),,,,,,7385,0e2ac93
detector_lane_polarity_synth_1,detector_lane,synth (context chains alternate: 50274 cells; 5189 inverters; 47878 logic cells),,,,,,7269,8ea31a4
detector_lane_polarity_synth_2,detector_lane,synth (column write registers; vector buffer; FIFO: 49353 cells; 4281 inverters; 46942 logic cells by signoff's rule from the cell report),,,,,,7226,687a4eb
detector_lane_polarity_synth_3,detector_lane,synth (setup records: 49092 cells; 3196 inverters; 46682 logic cells),,,,,,7243,0e4baff
detector_lane_polarity_synth_4,detector_lane,synth (setup hand-on fields and g stage: 48626 cells; 2796 inverters; 46221 logic cells),,,,,,7225,0e4baff
detector_lane_polarity_synth_5,detector_lane,synth (selector banks; soft unit; column Q part: 48592 cells; 2592 inverters; 46184 logic cells),,,,,,7227,-
detector_lane_polarity_synth_6,detector_lane,synth (selector survivor fields; write address; beat and output registers: 47633 cells; 2410 inverters; 45222 logic cells),,,,,,7147,0ae4306
detector_lane_polarity_place_0,detector_lane,place (main's RTL at 0e2ac93 with this flow in an exported copy),-44.4,-76.1,12.4,,,8509,0e2ac93
detector_lane_polarity_groute_0,detector_lane,global route (main's RTL at 0e2ac93),-39.0,-2441.0,,150,,8509,0e2ac93
detector_lane_polarity_place_1,detector_lane,place,-4.2,-16.6,10.1,,,8309,0ae4306
detector_lane_polarity_groute_1,detector_lane,global route,-33.5,-2332.6,,690,,8309,0ae4306
pregel_demod_mutants_polarity,pregel_demod,signoff mutants (28 of 30 and 18 of 20 caught in 988 s),,,,,,,0ae4306
pregel_demod_groute_3,pregel_demod,global route with the top's scan chains (hold repair left -98.8 ps at the west port registers),-227.6,-16578.9,-98.8,0,,,58b258e
pregel_demod_route_7,pregel_demod,detailed route to the end (7 iterations; 1 h 13 min; peak 10.9 GB) and final database; SS setup and FF hold extracted,-218.1,-16312.5,-37.4,0,0,,6e97c9b
pregel_demod_cts_5a,pregel_demod,cts with repeaters on long clock wires and a fanout limit in placement (placed estimate; not routed),-124.6,-4849.0,-53.0,,,,-
pregel_demod_cts_5b,pregel_demod,cts with repeaters on long clock wires (placed estimate; 0 clock pins above the slew limit; not routed),-88.2,-9756.2,-48.9,,,,7e841a3
pregel_demod_groute_4,pregel_demod,global route after run pregel_demod_cts_5b (flow mode -159.2 ps from scan_en; sign-off functional mode -106.7 ps at SS and -20.1 ps hold at FF),-159.2,-70936.7,10.0,0,,,7e841a3
detector_lane_place_18,detector_lane,place (repair over 10% of failing endpoints in 10 passes),-243.5,-203124.7,12.4,,,7273,2106358
detector_lane_groute_18,detector_lane,global route,-283.3,-260946.8,,0,,7273,2106358
scan_shift_lane_gated,detector_lane,own scan shift on the placed netlist of detector_lane_place_18 with 94 clock gates (PASS 4 of 4 chains),,,,,,,176559d
scan_shift_lane_gates_tied,detector_lane,own scan shift on a copy of detector_lane_place_16 with every gate's SE tied low (FAIL 0 of 4 chains as intended),,,,,,,-
detector_lane_gated_cts_1,detector_lane,clock tree (hold repair stopped at its buffer cap after 10362 buffers),-248.7,,-41.0,,,,176559d
detector_lane_gated_cts_2,detector_lane,clock tree (gate delay buffers; SRAM buffers legalized after hold repair),-203.0,-151363.4,-66.6,,,8087,-
detector_lane_gated_cts_3,detector_lane,clock tree,-217.8,-166550.3,9.6,,,8126,8e7385e
detector_lane_groute_19,detector_lane,global route after the clock tree (hold repair on the routed wires),-249.2,-221166.6,2.0,0,,8189,8e7385e
detector_lane_route_1,detector_lane,detailed route (stopped in pass 3 after 77 min; 12173 violations after pass 0; 1650 after pass 1; peak 18.7 GB),,,,,1016,,8e7385e
detector_lane_groute_21,detector_lane,global route with a 43.2 um band (trial; settings not kept),,,,660,,8318,078524a
detector_lane_place_21,detector_lane,place with inclusive regions for each column's registers (trial; DPL-0034 on 1523 repair buffers; not kept),,,,,,,078524a
detector_lane_groute_22,detector_lane,global route with inclusive regions for each column's registers over the middle half of the band (trial; placed -302.5 ps; not kept),-302.5,-5578.6,,52809,,8391,067e9cf
qr_engine_slack_base,qr_engine,sign-off parasitics and slack on the route_2 database (same as the flow's final report),-8.7,-22.9,6.0,,,,8e05bc7
qr_engine_rtl_1,qr_engine,sign-off rtl and structure on the route_2 database (1499 registers; test_mode unread),,,,,,,8e05bc7
qr_engine_rtl_2,qr_engine,sign-off rtl with the 902 partnerless RTL registers under [[retimed]] (987 still failing; listing not kept),,,,,,,e7e96b9
qr_engine_eco_2,qr_engine,ECO setup repair on sign-off parasitics (crashed in buffer removal; signal 11),-8.7,-22.9,6.0,,,,-
qr_engine_eco_3,qr_engine,ECO setup repair +10.3 ps estimate and 148 margin hold buffers (route stopped with DRT-1231 in pass 3),10.3,,,,,,e7e96b9
qr_engine_eco_4,qr_engine,ECO setup repair (stopped by hand before the route: pin swap not rerouted),10.3,,,,,,52def94
qr_engine_route_3,qr_engine,final after the ECO (setup repair; route stopped twice by DRT-1231 and finished on the third attempt with 52 double-spacing markers on clock root nets),10.4,0.0,6.0,,52,7435.8,d6f6b5e
qr_engine_structure_2,qr_engine,sign-off structure on the route_2 database with test_mode listed (PASS),,,,,,,1196a91
qr_engine_gatesim_scratch,qr_engine,sign-off gatesim on the route_2 netlists in a scratch copy with the bench's power-up fix d075a85 (PASS 24 of 24),,,,,,,1196a91
qr_engine_eco_check,qr_engine,sign-off parasitics slack routing electrical clocks on the ECO database (all pass but the answered slack row),10.4,0.0,6.0,,0,,d6f6b5e
qr_engine_views_3,qr_engine,views of the ECO database (fq_valid clock-to-output 476.9 / 340.9 / 265.3 ps at SS / TT / FF),,,,,,,d6f6b5e
qr_engine_eco_layout,qr_engine,sign-off equiv lvs drc on the ECO database (all pass),,,,,,,246dfc0
qr_engine_signoff_3,qr_engine,sign-off in full on the ECO database (SIGNOFF OPEN: 25 passed; rtl and record open; record renewed after it),10.4,0.0,6.0,,0,,7a1a44c
detector_lane_groute_23,detector_lane,global route after timing-driven global placement (trial; 474 s global placement; not kept),-4.6,-22.1,,360,,,68170f1
detector_lane_groute_24,detector_lane,global route with the banks turned to face their read data to the band (trial; not kept),-5.0,-39.0,,1082,,8402,fa8b20f
detector_lane_groute_25,detector_lane,global route with each column's whole logic moved into the band (trial; merged registers pulled to column 0; not kept),-85.4,-4625.1,,88201,,8584,fa8b20f
detector_lane_groute_26,detector_lane,global route with word registers and selects moved into the band from 8 um over the pin edge (trial; not kept),-5.0,-44.8,,3293,,8375,fa8b20f
detector_lane_groute_27,detector_lane,global route with every bank pin cell at its channel mouth (review R1 met),-7.8,-68.5,12.4,0,,8261,fa8b20f
qr_engine_nomem_place_1,qr_engine,place with read_slang --no-implicit-memories (41794 cells; rtl check 56 of 10087 registers failing; not kept),-54.4,-6030.9,12.5,,,7170.0,94ad6d6
qr_engine_nomem_place_2,qr_engine,place with register arrays mapped by element before synthesis (41964 cells; rtl check passes on the placed database),-16.1,-111.2,12.3,,,7183.7,49af755
qr_engine_nomem_cts_2,qr_engine,clock tree (insertion 293.0 ps mean estimated; hold buffers 1.58%),-2.5,-9.2,7.9,,,7428.8,49af755
qr_engine_nomem_groute_2,qr_engine,global route with hold repair,-37.5,-9296.1,10.0,0,,7442.6,49af755
qr_engine_nomem_route_2,qr_engine,detailed route (2523 s; peak 14.4 GB),,,,,0,,49af755
qr_engine_nomem_eco_2,qr_engine,ECO on sign-off parasitics of the filled database (74 endpoints fail setup at SS; repair_timing stopped with RSZ-0074; no final database),-10.7,-80.8,3.6,,,,49af755
qr_engine_nomem_eco_trial,qr_engine,ECO setup repair alone with rebuffering left out (61 resized and 2 pin swaps; +10.0 ps on estimated repaired nets; not routed),10.0,,,,,,49af755
qr_engine_nomem_fill_check,qr_engine,sign-off rtl and slack on the filled routed database (rtl passes; setup misses on 18 of 17999 endpoints),-10.7,,2.9,,,,49af755
qr_engine_nomem_fill_signoff,qr_engine,sign-off in full on the filled routed database (SIGNOFF FAIL: 21 passed; slack -10.7 ps; no GDS for drc and lvs; record not renewed),-10.7,,2.9,,,7442.6,49af755
detector_lane_cts_6,detector_lane,clock tree with hold repair on the channel-mouth placement,-3.3,-13.3,4.6,,,8857,36a7c5f
detector_lane_groute_cts_6,detector_lane,global route after the tree (GRT-0232 after hold repair; not routed),,,-98.3,62,,,36a7c5f
detector_lane_groute_28,detector_lane,global route with only the read-data cells at the channel mouths (trial; not kept),,,,121,,,085b937
pregel_demod_real_place,pregel_demod,place on the lane's placement abstract (183.168 x 203.04 um) and the routed QR engine's views; die 562.14 x 426.06 um,-50.5,-127.7,-7.0,,,186382,ae0a68b
pregel_demod_real_cts_1,pregel_demod,cts with the new centre branch (middle buffer BUFx12f); placed estimate tap spread 52.2 ps at SS; hold repair stopped at its cap (3821 buffers),-122.0,-1461.8,-100.2,,,,ae0a68b
pregel_demod_real_cts_2,pregel_demod,cts with the middle buffer BUFx8; placed estimate tap spread 30.0 / 29.6 / 28.2 ps at SS / TT / FF; pin to tap 262.7 to 292.7 ps at SS; hold repair stopped at its cap (3822 buffers),-123.3,-1574.8,-101.0,,,,ae0a68b
pregel_demod_real_tree_view_bad,pregel_demod,tree_view.tcl on an empty Liberty file (fails: no clk arc found),,,,,,,ae0a68b
qr_engine_final_1,qr_engine,ECO without rebuffering and final database (60 resized and 2 pin swaps; 186 nets rerouted; DRT-1231 once; 15 router markers on the tree's double-spacing root nets; 3025 s; peak 16.9 GB),7.0,0.0,3.6,,15,7443.0,73edcd1
qr_engine_final_1_signoff,qr_engine,sign-off in full on the final database and GDS (SIGNOFF FAIL: 21 passed; failed only on the pending rows rtl slack drc lvs that it answers; record open on wire length),7.0,0,3.1,,0,7443.0,73edcd1
qr_engine_final_1_record,qr_engine,sign-off in full with --record after the answered rows were removed (SIGNOFF PASS: 25 passed; power 27.81 mW; IR drop 0.35%),7.0,0,3.1,,0,7443.0,a594b3b
qr_engine_tree_1,qr_engine,tree to GDS with the root chain aimed 20 ps above the target (5 delay buffers; extracted insertion 296.9 ps mean at SS; 0 of 9018 sinks outside 300 +- 25 ps); ECO 55 resized and 1 pin swap; sign-off in full SIGNOFF PASS (26 passed; record within 2%),5.6,0.0,2.9,0,0,7445.3,7a673cc
pregel_demod_close_place_1,pregel_demod,place with u_buffer.ready_taken and ready_kept kept in synthesis (the select hold found nothing: rx_ready is driven through an inverter); rx_ready +7.3 ps,-35.2,-49.4,-7.0,,,186383,123fcf1
pregel_demod_close_cts_1,pregel_demod,cts of run pregel_demod_real_cts_2's scripts on pregel_demod_close_place_1; slowest subtree 440.7 ps before pads; hold repair stopped at its cap (3825 buffers),-102.0,-1086.9,-96.0,,,,1665fdb
pregel_demod_close_tree_try_1,pregel_demod,tree only: subtree roots split into inside and edge buffers left unfixed; the builder moved them to their sinks and the west subtree reached 455.1 ps (rejected),,,,,,,1665fdb
pregel_demod_close_cts_2,pregel_demod,cts with fixed split buffers at the subtree roots; top sinks 363.5 ps below the tap at SS; tap spread 30.0 ps; hold repair stopped at its cap (3824 buffers),-53.7,-561.7,-25.7,,,,f4b1e79
pregel_demod_close_tree_try_2,pregel_demod,tree only: -branching_point_buffers_distance 40; packet gate's inside subtree 439.1 ps against 365.0 (rejected),,,,,,,f4b1e79
pregel_demod_close_taps_table,pregel_demod,middle buffer against top tap cell on the tree of pregel_demod_close_cts_2 (placement parasitics); BUFx4 and BUFx6f give 4.6 / 14.1 / 18.6 ps spread at SS / TT / FF,,,,,,,f4b1e79
pregel_demod_close_place,pregel_demod,place with the rx_ready select held at its pin; rx_ready +112.2 ps; worst rx_valid_q into u_buffer.symbol[9],-16.5,-25.6,-6.7,,,186383,2b93e26
pregel_demod_close_tree_try_3,pregel_demod,tree only: inside sinks split again west / east of / over the QR engine; the 1924 sinks east of it got two buffer levels and reached 659.5 ps (rejected),,,,,,,2b93e26
pregel_demod_close_cts,pregel_demod,cts with split roots and the balanced middle branch; tap spread 4.7 / 13.9 / 18.5 ps at SS / TT / FF; top sinks 360.7 ps below the tap at SS; hold repair stopped at its cap (3820 buffers),-25.1,-105.8,-27.5,,,,3d7f0a6
pregel_demod_close_tree_try_4,pregel_demod,tree only: -distance_between_buffers 50 on pregel_demod_close_place; packet gate's inside tree 337.2 ps before pads against 362.6; top sinks 340.6 ps below the tap at SS (not routed),,,,,,,3d7f0a6
pregel_demod_close_groute,pregel_demod,global route of pregel_demod_close_cts (no overflow after 24 extra iterations; 992 hold buffers; flow WNS from test_mode into the tap gates' gating check; functional -60.6 ps),-116.3,-471.5,10.0,0,,,3d7f0a6
pregel_demod_close_route,pregel_demod,detailed route (5 iterations; 1 h 04 min; peak 8.1 GB) and final database; functional mode at SS / hold at FF from extracted wires; taps 14.5 / 21.1 / 22.4 ps spread; pin to tap 228.4 to 242.9 ps at SS; top sinks 344.7 ps below the tap; abstract GDS,-30.1,-258.4,-29.4,0,0,186903,e815b36
pregel_demod_close_signoff,pregel_demod,sign-off groups on the final database of pregel_demod_close_route with the QR engine's final views (24 min): constrained / exceptions / sdc pass; size / placement / macros / grid / routing / antenna / corners / parasitics without fault; slack and electrical set by the lane's placement views (7.26 ns slew at the lane gates),-2574.6,,-2972.2,,,,09536e2
detector_lane_groute_cts_7_probe10,detector_lane,global route probe of the detector_lane_cts_6 tree with 10 extra iterations,,,,52,,,-
detector_lane_groute_cts_7_probe50,detector_lane,global route probe of the same tree with 50 extra iterations (0 after 19),,,,0,,,-
detector_lane_groute_cts_7_incremental,detector_lane,hold repair in the incremental route (stopped after 57 min: under 50 buffers and the incremental route not converged),,,-54.2,,,,-
detector_lane_groute_cts_7,detector_lane,global route after the tree with 50 extra iterations; hold left to the ECO stage,-49.6,-6266.4,-54.2,0,,8857,654b8eb
detector_lane_route_2,detector_lane,detailed route after the tree (0 markers after 22 passes; 1 h 50 min; 20.1 GB),,,,,0,,bc9cd1a
detector_lane_eco_1,detector_lane,ECO on the routed database: setup and hold repaired on sign-off parasitics (191 resized; 1037 hold buffers); incremental global route still running after an hour (no result),,,,,,,6736577
pregel_demod_structure_1,pregel_demod,sign-off structure check on the routed top's final netlist with the constant bit and unread inputs listed under [[allow]] (8 of 8 items),,,,,,,0e9c8d6
pregel_demod_clock_base,pregel_demod,cts of run pregel_demod_close_cts's scripts again on pregel_demod_close_place; top sinks 360.6 ps below the tap at SS (291.2 to 451.6); 477 register clock pins over 60 ps at TT; tap spread 4.8 / 14.0 / 18.5 ps,-25.1,-105.8,-27.5,,,,0e9c8d6
pregel_demod_clock_try_1,pregel_demod,tree only: -sink_clustering_buffer BUFx8; no change (leaf buffers stayed BUFx16f),,,,,,,0e9c8d6
pregel_demod_clock_try_2,pregel_demod,tree only: -distance_between_buffers 50; packet gate's inside tree 337.2 ps before pads against 362.6,,,,,,,0e9c8d6
pregel_demod_clock_try_3,pregel_demod,tree only: sink clustering of 30 sinks within 60 um; packet gate's inside tree 403.9 ps (rejected),,,,,,,0e9c8d6
pregel_demod_clock_try_4,pregel_demod,tree only: every net below the roots cut into parts of 20 fF and 40 um; 136 part buffers; inside tree 355.2 ps (rejected),,,,,,,0e9c8d6
pregel_demod_clock_try_5,pregel_demod,tree only: 50 um buffer distance with parts of 20 fF and leaf parts of 60 um; inside tree 353.3 ps (rejected),,,,,,,0e9c8d6
pregel_demod_clock_try_6,pregel_demod,tree only: 50 um with parts of 30 fF and leaf parts of 60 um; inside tree 337.2 ps; SRAM subtree 290.7 ps; register clock slew up to 205.1 ps at SS,,,,,,,0e9c8d6
pregel_demod_clock_try_7,pregel_demod,tree only: try 6 with leaf buffers moved to their sinks; register clock slew up to 136.7 ps at SS,,,,,,,a9999bd
pregel_demod_clock_1,pregel_demod,cts with the 50 um buffer distance / parts / leaf moves / pads beside the first buffer; top sinks 337.8 ps below the tap at SS (310.7 to 449.9); 5 register clock pins over 60 ps at TT; 2295 hold buffers,-1.8,-2.7,10.0,,,,a9999bd
pregel_demod_clock_htree_try_1,pregel_demod,H-tree only: middle branch fed by its own BUFx16f; taps 266.1 to 283.8 ps at SS (rejected),,,,,,,a9999bd
pregel_demod_clock_htree_try_2,pregel_demod,H-tree only: middle branch fed by its own BUFx8; taps 280.0 to 284.8 ps at SS,,,,,,,a9999bd
pregel_demod_clock_htree_try_3,pregel_demod,H-tree only: one centre buffer for each branch; taps 264.2 to 276.1 ps at SS / spread 3.7 at TT / 6.1 at FF,,,,,,,a9999bd
pregel_demod_clock_htree_try_4,pregel_demod,H-tree only: try 3 with a BUFx5 middle buffer; spread 8.7 / 11.6 / 12.3 ps at SS / TT / FF (needs a settings change; not taken),,,,,,,a9999bd
pregel_demod_clock_2,pregel_demod,cts with one centre buffer for each H-tree branch; pin to tap 264.3 to 275.8 ps at SS; tap spread 11.4 / 3.7 / 6.4 ps; flow WNS is test_mode into the tap gates (functional -1.7); 2477 hold buffers,-11.4,-21.0,10.0,,,,a5518c0
pregel_demod_clock_try_8,pregel_demod,tree only: try 7 with every builder buffer moved to the centre of its loads from the leaves up; inside tree 357.6 ps (rejected),,,,,,,a5518c0
pregel_demod_clock_groute,pregel_demod,global route of pregel_demod_clock_2 (no overflow; every H-tree net guided on M6 and M7; worst setup is test_mode into the tap gates' gating checks; 1 hold buffer),-74.6,-143.0,7.3,0,,,a5518c0
pregel_demod_eco_1,pregel_demod,ECO on the filled database before final (83 resized; 530 hold buffers; setup +5.2 ps and hold +5.0 ps on estimates; detailed route stopped by DRT-1231 in pass 2 and its second attempt ended by SIGTERM in pass 1; no ECO database; figures before the repair),-34.5,,-29.4,0,,,bca38b6
pregel_demod_eco_make,pregel_demod,make top-final on a copy of the routed database: fill and both ECO sessions from the recipe (same repair as pregel_demod_eco_1; stopped by hand in the router's pin access),,,,,,,bca38b6
pregel_demod_eco_nospef,pregel_demod,ECO repair session without the filled database's SPEF (fails: no parasitics of the filled database; no database written),,,,,,,bca38b6
pregel_demod_scan_2_before,pregel_demod,own scan shift of the assembled 24 chains on the final netlists with the script as it stood (24 of 24 pass; one simulation; 40.3 min; 8.1 GB),,,,,,,0e9c8d6
pregel_demod_scan_2,pregel_demod,own scan shift of the assembled 24 chains on the final netlists (lanes from their filled database): 24 of 24 pass in two simulations; 17.1 min; 3.3 GB,,,,,,,73b7733
pregel_demod_scan_2_bad,pregel_demod,own scan shift on three doctored QR engine netlists (chain 17): SI cut and SI swap fail the trace; SE tied low fails chain 17 in simulation (28.6 min in one simulation) and the QR engine's chain 1 alone in two simulations,,,,,,,73b7733
pregel_demod_scan_3,pregel_demod,make own-scan-shift at the final stage (lane from its filled database): lane 1.9 min; QR engine 1.8 min; assembled 24 chains 17.0 min; all pass in 20.8 min,,,,,,,73b7733
pregel_demod_scan_4,pregel_demod,make own-scan-shift at the final stage with the chains split by partition instance: assembled 24 chains in 15.1 and 15.2 min (15.9 min in all); all pass in 20.5 min,,,,,,,5d475cc
coverage_frozen_rtl,detector_lane and pregel_demod,sign-off coverage on the frozen RTL: lane lines 100% (753 of 753) and branches 100% (324 of 324); top lines 99.9% (1819 of 1821) and branches 99.7% (856 of 859),,,,,,,11faf39
detector_lane_eco_2,detector_lane,"ECO with the incremental route bounded to 10 iterations: repairs as before; detailed route stopped by DRT-1231 in pass 2 and its retry stopped by hand in pass 2 (33,507 and 10,765 markers after passes 0 and 1)",,,,,,,53a4f0c
detector_lane_final_noeco,detector_lane,"final database from the filled database without the ECO; full sign-off run both modes: setup -49.0 ps SS, hold -34.8 ps FF, 104 slew pins; every check but structure, slack, clocks, electrical and record passes",-49.0,-1660.3,-34.8,,0,8857,53a4f0c
detector_lane_structure_1,detector_lane,sign-off structure check with test_mode under [[allow]] (7 of 8 items; the eighth the stale pending row),,,,,,,53a4f0c
pregel_demod_crossings_1,pregel_demod,sign-off crossings check with the six clock domain crossings listed (8 of 9 items; the ninth the stale pending row),,,,,,,53a4f0c
own_checks_final,all,"own scripts on the final databases (top and lane without their ECOs): scan 24 of 24; flat setup -307.7 ps at ports, -51.0 ps in lanes; insertion 654 ps and skew 184 ps at SS; hold buffers 3.49%; SLVT 0.9%; idle power 1.7%; utilization lane 56.7% QR 60.8%",-307.7,,-507.4,,,,53a4f0c
pregel_demod_final_2,pregel_demod,routed with the rebuilt tree (0 markers after 46 passes; 1 h 18 min); final without the ECO; full sign-off run both modes on the partitions' final views: 15 checks pass,-35.2,-366.1,-11.4,0,0,3865,53a4f0c
pregel_demod_eco_2,pregel_demod,make top-final: ECO with a clean detailed route (82 resized; 0 markers after 46 passes; 1 h 28 min) and final stage; flow estimate on the lane placement views,1.7,0.0,1.0,,0,,9687d14
pregel_demod_eco_2_signoff,pregel_demod,"sign-off slack, clocks, electrical and routing on the ECO'd final database with the partitions' final views: setup +1.7 ps SS; hold -17.2 ps SS on one scan input",1.7,,-17.2,,,,9687d14
pregel_demod_final_3,pregel_demod,"make top-gds on the lane's final views (no lane ECO) with whole bus ports, port buffers and test_mode bounded in the flow SDC; route 0 markers in 33 min on 8 threads; ECO 2 resized; flow setup -45.0 ps SS on llr_ready",-45.0,-45.0,12.4,0,0,3867,4dbc577
pregel_demod_final_3_signoff,pregel_demod,"full sign-off, both modes: 19 pass, gatesim power ir macros pass their items; open: hold -21.2 ps SS on scan_in[20], clock slew 218.9 ps TT on 10 pins, data slew 5 pins, LVS wells 1624, DRC 96 M4.S.2 and 2 M6.W.3, levels, record",7.2,,-21.2,,98,3867,4dbc577
detector_lane_eco_3,detector_lane,"make detector_lane-final: ECO round as before (191 resized, 1037 hold buffers), clean detailed route on the incremental global route's guides; stopped after pass 8 at 1586 violations (full route 15 there); clock tree stamp re-keyed after a byte-identical rerun",,,,,1586,,c92f900
own_checks_top_final_3,all,"flat timing and clock skew on the top of run pregel_demod_final_3 with the lane's final netlist without ECO: setup top +7.2, lanes -51.0 ps SS; hold -80.4 ps SS lanes into the top; insertion 650.6 ps, skew 178.6 ps at SS",-51.0,,-80.4,,,,469add5
pregel_demod_lvs_1,pregel_demod,"sign-off lvs on the database of run pregel_demod_final_2 with its 17,572 taps swapped to TAPCELL_ASAP7_75t_L and the GDS streamed again: wells pass (1,624 untapped rows before), 3 shorts left, all on M2 in the lanes' lower band that the final LEF obstructs",,,,,,,04a790b
pregel_demod_lvs_2,pregel_demod,"probe of the top run routed on the lane's final LEF (route and ECO route 0 markers): top M1 to M5 on partition metal off their pins 0 (17 in run pregel_demod_final_2), 8 short H-tree M6 pieces at 64 nm (10 before); sign-off lvs not run",,,,,0,,-
pregel_demod_clock_3_base,pregel_demod,cts of commit 04a790b's scripts on the new top placement (partitions' final views); calibrated estimate: pin to tap 237.0 to 272.7 ps at SS; tap spread 35.6 / 27.2 / 23.3 ps; top sinks 315.6 ps below the tap (290.3 to 401.4); 10 register clock pins over 60 ps at TT,-57.8,-112.9,10.0,,,,04a790b
pregel_demod_clock_3_calibration,pregel_demod,tap report on the routed top of pregel_demod_final_2 with placement estimates: M6 resistance and 0.132 fF/um read pin to tap 228.3 to 240.6 ps and top sinks 311.6 ps at SS against 230.8 to 238.1 and 320.0 extracted; global route read 219.0 to 233.7 and 342.1,,,,,,,f6b904a
pregel_demod_clock_3_try_1,pregel_demod,tree only: LVT pin-to-tap path with ICGx2 gates and the top's sinks split by region with every sink beyond the spine at the edges; pin to tap 213.6 to 245.9 ps (M6 estimate); top sinks 382.3 ps (west region 381.3; rejected),-239.5,-1651.0,10.1,,,,-
pregel_demod_clock_3_try_2,pregel_demod,tree only: ICGx4 LVT tap gates / waist channels split by halves / LVT tree buffers; pin to tap 217.3 to 235.1 ps (M6 estimate); top sinks 300.8 ps (282.5 to 351.8); global route 182.3 to 196.0 and 302.2 ps,-158.5,-962.8,10.0,,,,f6b904a
pregel_demod_clock_3_try_3,pregel_demod,tree only: pads never overshoot and the split buffer's size trims the rest / buffer beside a lone far sink / LVT pads; top sinks 294.4 ps (275.8 to 352.5); register clock slew 28.0 ps at SS,-152.7,-918.0,9.7,,,,-
pregel_demod_clock_3_try_4,pregel_demod,tree only: clock wires at 0.132 fF/um and a second trim; pin to tap 190.3 to 205.6 ps (lanes over 200); top sinks 296.8 ps (280.3 to 343.9),-150.8,-892.9,10.0,,,,-
pregel_demod_clock_3_try_5,pregel_demod,tree only: SLVT pin-to-tap path and LVT middle branch; pin to tap 175.6 to 179.8 ps at SS; tap spread 4.2 / 2.8 / 7.6 ps; top sinks 296.5 ps below the tap (280.0 to 343.6) with 4319 of 4337 within 25 ps of 300; register clock slew 24.4 ps at TT; worst paths test_mode into the tap gates (functional -0.1); 1392 hold buffers,-149.6,-872.7,10.1,,,,e294c09
pregel_demod_clock_3_try_5_groute,pregel_demod,tap report on global routes of pregel_demod_clock_3_try_5 at SS: pin to tap 165.7 to 171.7 ps (spread 6.0); top sinks 327.4 ps (298.1 to 385.8); register clock slew 30.4 ps,,,,,,,e294c09
pregel_demod_clock_3_try_6,pregel_demod,tree only: builder leaves cut into parts replaced by copies of their buffer / trims repeated while off by 2 ps; top sinks 294.1 ps (280.5 to 324.7); five roots ran down to BUFx5; 1420 s (rejected),-148.2,-862.5,10.0,,,,-
pregel_demod_clock_3,pregel_demod,cts with SLVT pin-to-tap path / LVT middle branch / regions / trims / leaf copies (by hand with OUT_DIR of its own and again by make top-cts top-taps in 867 s with the same figures); pin to tap 175.6 to 179.8 ps at SS; tap spread 4.2 / 2.8 / 7.6 ps; top sinks 293.6 ps below the tap (279.9 to 324.7) with all 4337 within 25 ps of 300; register clock slew 24.4 ps at TT; worst paths test_mode into the tap gates (flow only); 1406 hold buffers,-146.2,-845.1,10.0,,,,6c3cb9a
pregel_demod_clock_3_groute,pregel_demod,tap report on global routes of pregel_demod_clock_3 at SS: pin to tap 165.6 to 171.8 ps (spread 6.1); top sinks 318.8 ps (297.7 to 367.5) with 3121 within 25 ps of 300; register clock slew 31.2 ps,,,,,,,6c3cb9a
pregel_demod_final_4,pregel_demod,"make top-gds with the partitions' tap cell and the first clock rework step on the lane's final views (no lane ECO); route 0 markers in 50 min; ECO 42 resized 4 added; pin to tap 185.0-213.2 ps SS extracted, spread 28.1 ps",2.5,0.0,36.4,0,0,,0cbec7f
pregel_demod_final_4_signoff,pregel_demod,"full sign-off, both modes: LVS and slack pass (+2.5 ps setup SS, +5.4 ps hold FF); open: IR 1.33% on VSS, DRC 96 M4.S.2 and 4 M6.W.3, clock slew 90.5 ps TT on 1 pin, data slew 2 pins, levels, record",2.5,,5.4,,100,,0cbec7f
qr_engine_final_2,qr_engine,"make qr_engine-gds and qr_engine-views from a clean build folder; ECO 55 resized; full sign-off both modes: SIGNOFF PASS (27 checks)",5.6,0.0,2.9,0,0,7445.3,1938864
pregel_demod_ir_straps,pregel_demod,"tree stage with M5 straps at 2.7 um against 5.4 um, own drop analysis at TT: worst top cell 15.70 to 5.19 mV on VSS, channel buffer 9.48 to 3.54 mV (estimate)",-60.7,-71.2,10.0,,,,1938864
detector_lane_eco_5,detector_lane,"make detector_lane-final from a clean folder on 12 threads: route 0 markers after 22 passes in 65 min; ECO 1182 hold buffers, clean route global overflow 111 at column 2, detailed route 1354 after pass 10, stopped",-40.9,-1213.6,-42.9,111,1354,8855.5,fe15f4f
detector_lane_sram_clock_1,detector_lane,"tree and global route with a BUFx8 beside each SRAM clock pin: SRAM pins 20 to 36 ps ahead of the registers at SS on global-route parasitics (column 2 bank 1 25 ps late before), SRAM pin slew 40.4 ps at most (240.5 before), 3511 hold buffers (4465 before), overflow 0",-5.3,-10.6,9.6,0,,8787.4,-
own_flat_stitch,pregel_demod,"own flat timing and clock skew with the top SPEF read first (1165 partially unannotated boundary nets before): lanes-to-top hold +12.8 ps SS / +4.1 ps FF (-80.4 / -37.1 before); insertion 519.9 ps SS, skew 110.5 ps SS; on pregel_demod_final_5 with the lane without its ECO",-46.0,-4164.7,-42.3,,,,-
pregel_demod_final_5,pregel_demod,"make top-gds at fe15f4f on the lane views of detector_lane_eco_5 (no lane ECO): full clock rework, H-tree M6 at default width, M5 straps 2.7 um; route 0 in 30 min; pin to tap 162.6-179.4 ps SS, spread 16.7 ps extracted",-27.3,-27.3,5.4,0,0,3803.6,fe15f4f
pregel_demod_final_5_signoff,pregel_demod,"full sign-off, both modes: IR (0.54%) and clocks pass; setup -30.3 ps SS on llr_ready to llr_valid; open: DRC 92 M4.S.2 inside the SRAM abstracts, 6 slew pins, levels, record",-30.3,,5.4,,92,3803.6,fe15f4f
pregel_demod_llr_place,pregel_demod,"placement to global route with llr_valid's llr_ready gates and llr_finished held at the llr pins, one tie per constant load, repair_design -max_wire_length 150: llr_ready paths 174.8 ps or more placed (ideal clocks), 19 ties, 4158 repair buffers (2895 before); on the lane's filled-database views",0.1,0.0,10.0,0,,,e90589a
detector_lane_eco_6,detector_lane,"make detector_lane-final from the tree with a BUFx8 beside each SRAM clock pin, 12 threads: route 0 markers in 3082 s; ECO 692 hold buffers, clean route overflow 0, detailed route 0 after 15 passes; final extraction setup -96.0 ps SS, hold -9.1 ps FF",-96.0,-773.0,-9.1,0,0,8845.0,c80bfa7
detector_lane_eco_6_signoff,detector_lane,"full sign-off, both modes, of the final database: 24 pass, DRC and LVS among them, clocks pass (pending row to remove); setup -121.8 ps SS (58 of 67 misses at input ports carrying hold buffers, inside -6.1 ps), hold -9.1 ps FF, 17 slew pins; record open",-121.8,-1813.0,-9.1,,0,8845.0,c80bfa7
own_checks_final_2,pregel_demod,"make own-checks on the final data of pregel_demod_final_6, detector_lane_eco_6 and qr_engine_final_2: scan 24 of 24; flat setup -15.1 ps SS (top into lane 2), hold SS met, hold FF -9.1 ps inside the lanes; insertion 516.2 ps, skew 107.6 ps SS; hold buffers 3.15%; SLVT 1.1%; idle 1.9%; utilization 56.7% / 60.8% (open); coverage met",-15.1,-80.1,-9.1,,,,-
pregel_demod_final_6,pregel_demod,"make top-gds on the lane views of detector_lane_eco_6 with the llr placement fixes, 10 threads: route 0 in 1483 s, ECO 31 resized 4 added 0 markers; taps SS spread 12.6 ps, pin to tap 162.3-174.9 ps; 236 top sinks outside 300 +- 25",-4.8,-4.8,6.5,0,0,4214.8,b16c015
pregel_demod_final_6_signoff,pregel_demod,"full sign-off, both modes, with the partitions' runs in the same folder: 24 pass; setup -4.8 ps SS (one endpoint); IR 2.28% VDD / 2.40% VSS at u_lane3 with the partitions' power (0.54% before counted them at 0 W); DRC 96 M4.S.2 inside the SRAM abstracts; 2 slew pins; levels (lane fails), record",-4.8,,6.5,,96,4214.8,b16c015
signoff_clean_build_1,pregel_demod,"make -j2 signoff TOP_THREADS=10 from an empty build folder on a new machine, 4 h 27 min: every level, view, sign-off run and own script gave the figures of qr_engine_final_2, detector_lane_eco_6, pregel_demod_final_6 and own_checks_final_2; QR engine SIGNOFF PASS; idle power 1.8% once every input port is annotated",-4.8,-4.8,6.5,0,96,4214.8,11cb4fe
handoff_views_1,pregel_demod,"views: make handoff TOP_THREADS=2 on 2 cores, 5 min 32 s, every level's views from the final databases of signoff_clean_build_1; handoff-check 9 of 9 PASS; top 461 signal pins on the outline and VDD/VSS on M7, clk to hest_ready 726.7 / 537.6 / 430.6 ps at SS / TT / FF; the top model's clock tree path arcs cover pin to tap only (open)",,,,,,,1abbee0
port_hold_final_1,pregel_demod,"make handoff-port-hold on the final data of pregel_demod_final_6, detector_lane_eco_6 and qr_engine_final_2 (flat, SS and FF, 5% OCV): boundary hold +6.2 ps FF as built (u_qr fq_data to the factor bus), -12.8 ps with the QR tap 20 ps early; 1.05 ps of hold per ps of tap move into a partition, 0.95 out; setup -15.1 ps into lane 2",-15.1,,6.2,,,,da37934
detector_lane_eco_7,detector_lane,"signoff: 50 ps boundary hold budget, port registers at the mean, one ECO round (the second stayed at 987 router violations); SIGNOFF OPEN, 26 passed, open slack, electrical, record; 25 slew pins",-6.7,-9.3,-6.9,0,0,8767.8,8b14636
qr_engine_final_3,qr_engine,"signoff --record and --release: 50 ps boundary hold budget, port registers at the mean, two ECO rounds (the second found nothing); SIGNOFF PASS, 27 passed, release 28 passed",10.2,0.0,7.3,0,0,7407.4,8b14636
pregel_demod_final_7,pregel_demod,"signoff --release on the views of detector_lane_eco_7 and qr_engine_final_3: setup and hold met, DRC and LVS pass with empty SRAM cells; open ir (tool: partition current at strap middles, 2.65% / 4.32%), 2 slew pins, levels, record",1.3,0.0,4.9,0,0,4224.4,8b14636
own_checks_final_3,pregel_demod,"make own-checks on the final data of pregel_demod_final_7, detector_lane_eco_7 and qr_engine_final_3: boundaries met in flat timing, lanes -6.7 ps setup and -6.9 ps hold at FF inside, skew 106.8 ps, own IR 0.67% / 0.71%, idle 1.8%",-6.7,-37.3,-6.9,,,,8b14636
detector_lane_eco_8,detector_lane,"second ECO round on sign-off's extraction of the first round's routes, signal nets routed again from the guides (10 passes to 0 markers); slew pins cleared, hold at FF -0.8 ps on 1 end; no sign-off run",9.2,,-0.8,0,0,,7fe1807
detector_lane_eco_9,detector_lane,"repeaters on routed detours in round 2, a hold-only third round; slew and hold met, setup -13.9 ps on 2 ends; no sign-off run",-13.9,,7.5,0,0,,4441756
detector_lane_eco_10,detector_lane,"third round swaps failing setup paths to SLVT (38 cells) before its hold repair; signoff --record SIGNOFF PASS, 28 passed, release 29 passed",9.2,0.0,7.0,0,0,8782.5,6ea92dc
pregel_demod_final_8,pregel_demod,"make top-gds with repeaters at the channel corners of two-pin hops over 150 um (41 cells); 0 slew pins, router 0 markers; LVS and view checks failed on the older lane views",0.7,0.0,7.4,0,,,7fb7100
own_checks_final_4,pregel_demod,"make own-checks on pregel_demod_final_8, detector_lane_eco_10 and qr_engine_final_3: flat timing met at SS and FF, skew 104.8 ps at SS (open), hold buffers 2.54%, SLVT 1.3%, idle 1.8%, own IR 0.67% / 0.71%",0.7,0.0,7.3,,,,6ea92dc
taps_final_3,pregel_demod,"make handoff-taps on pregel_demod_final_8: spread 13.1 / 16.4 / 19.5 ps at SS / TT / FF, 179 of 4337 top sinks outside 300 +- 25 ps",,,,,,,7fb7100
port_hold_final_2,pregel_demod,"make handoff-port-hold on pregel_demod_final_8: worst boundary hold 7.3 ps at SS and 7.8 ps at FF as built, -11.7 / -11.2 ps with a tap moved by 20 ps",,,7.3,,,,7fb7100
pregel_demod_final_9,pregel_demod,"make top-gds on the lane's final views (every stage again from the floorplan); signoff: 28 passed, DRC 0 markers and LVS clean, open ir (tool: row) and record",1.0,0.0,5.5,0,0,4239.4,6ea92dc
taps_final_4,pregel_demod,"make handoff-taps on pregel_demod_final_9: spread 14.0 / 17.1 / 20.2 ps at SS / TT / FF, 243 of 4337 top sinks outside 300 +- 25 ps",,,,,,,6ea92dc
port_hold_final_3,pregel_demod,"make handoff-port-hold on pregel_demod_final_9: worst boundary hold 18.4 ps at SS and 7.5 ps at FF as built, -0.6 / -11.5 ps with a tap moved by 20 ps",,,7.5,,,,6ea92dc
own_checks_final_5,pregel_demod,"make own-checks on pregel_demod_final_9, detector_lane_eco_10 and qr_engine_final_3: every script passes but skew (109.4 ps at SS); flat setup +1.0 ps, hold +5.5 ps at FF, own IR 0.67% / 0.73%",1.0,0.0,5.5,,,,6ea92dc
power_final_3,pregel_demod,"make own-power on pregel_demod_final_9: 283.73 mW of cells at full load, 5.14 mW idle (1.8%), SRAMs 72.0 mW stated (estimate)",,,,,,,6ea92dc
pregel_demod_final_9_record,pregel_demod,"signoff --record on pregel_demod_final_9: 14 figures written; SIGNOFF OPEN, 28 passed, open ir (tool: row)",1.0,0.0,5.5,0,0,4239.4,6ea92dc
pregel_demod_release_2,pregel_demod,"signoff --release on pregel_demod_final_9: SIGNOFF FAIL, 29 passed, failed ir (tool: row; the release bars allow no open item), record 16 of 16",1.0,0.0,5.5,0,0,4239.4,6ea92dc
signoff_clean_build_2,all,"make -j2 signoff TOP_THREADS=8 from a clean clone of 4fd6a96: lane route OOM-killed twice and resumed; lane placement mirrored 16106 cells against 16108 from the same inputs, QR tree database differs, so the build is not bit-identical; lane ECO round 3 ended with 343 router markers and setup -26.1 ps; not completed at this record",,,,,,,4fd6a96
