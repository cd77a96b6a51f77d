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
