name,figure,value
dst_engine,bench_decode_cycles,45912
dst_engine,bench_decoded_bits,15304
dst_engine,cell_area_um2,422271
dst_engine,core_area_um2,1.03885e+06
dst_engine,die_area_um2,1.06e+06
dst_engine,excepted_endpoints,0
dst_engine,exceptions,2
dst_engine,hold_slack_ns,0.048773
dst_engine,period_ns,11.072
dst_engine,power_mw,32.1349
dst_engine,setup_slack_ns,0.882792
dst_engine,synth_cells,16155
dst_engine,timed_endpoints,24203
dst_engine,wire_length_um,1.2921e+06
