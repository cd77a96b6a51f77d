name,figure,value
qr_engine,bench_cycles_per_tone,4
qr_engine,cell_area_um2,7407.38
qr_engine,core_area_um2,12324.6
qr_engine,die_area_um2,13302.6
qr_engine,excepted_endpoints,0
qr_engine,exceptions,4
qr_engine,hold_slack_ns,0.0073
qr_engine,period_ns,0.941
qr_engine,power_mw,27.7906
qr_engine,setup_slack_ns,0.010213
qr_engine,synth_cells,41964
qr_engine,timed_endpoints,36294
qr_engine,wire_length_um,217161
