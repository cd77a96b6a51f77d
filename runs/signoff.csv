name,figure,value
detector_lane,bench_cycles_per_tone,4
detector_lane,cell_area_um2,8782.54
detector_lane,core_area_um2,35540.7
detector_lane,die_area_um2,37190.4
detector_lane,excepted_endpoints,0
detector_lane,exceptions,2
detector_lane,hold_slack_ns,0.007001
detector_lane,period_ns,0.941
detector_lane,power_mw,62.0229
detector_lane,setup_slack_ns,0.00917
detector_lane,synth_cells,47625
detector_lane,timed_endpoints,54524
detector_lane,wire_length_um,474877
pregel_demod,bench_cycles_per_tone,4
pregel_demod,cell_area_um2,4239.35
pregel_demod,core_area_um2,239202
pregel_demod,die_area_um2,239505
pregel_demod,excepted_endpoints,1026
pregel_demod,exceptions,22
pregel_demod,hold_slack_ns,0.005542
pregel_demod,max_delays_ns,10.941
pregel_demod,period_ns,0.941
pregel_demod,power_mw,327.585
pregel_demod,setup_slack_ns,0.001041
pregel_demod,synth_cells,17017
pregel_demod,timed_endpoints,21801
pregel_demod,wire_length_um,495297
qr_engine,bench_cycles_per_tone,4
qr_engine,cell_area_um2,7417.12
qr_engine,core_area_um2,12324.6
qr_engine,die_area_um2,13302.6
qr_engine,excepted_endpoints,0
qr_engine,exceptions,2
qr_engine,hold_slack_ns,0.006601
qr_engine,period_ns,0.941
qr_engine,power_mw,27.8198
qr_engine,setup_slack_ns,0.007789
qr_engine,synth_cells,42047
qr_engine,timed_endpoints,45312
qr_engine,wire_length_um,216021
