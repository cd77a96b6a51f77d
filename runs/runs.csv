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
own_checks_placed,pregel_demod,place flat SS,-1287.4,-22980063.3,-20.2,,,,06e7f1f
own_checks_placed_ff,pregel_demod,place flat FF,,,-16.1,,,,06e7f1f
