name,figure,value
qr_engine,bench_cycles_per_tone,4
qr_engine,cell_area_um2,7405.15
qr_engine,core_area_um2,12373.2
qr_engine,die_area_um2,13352.9
qr_engine,excepted_endpoints,0
qr_engine,exceptions,4
qr_engine,hold_slack_ns,0.005958
qr_engine,period_ns,0.941
qr_engine,power_mw,27.807
qr_engine,setup_slack_ns,0.010431
qr_engine,synth_cells,41839
qr_engine,timed_endpoints,36298
qr_engine,wire_length_um,210423
