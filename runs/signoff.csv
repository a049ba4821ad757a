name,figure,value
dst_engine,bench_decode_cycles,45912
dst_engine,bench_decoded_bits,15304
dst_engine,cell_area_um2,412801
dst_engine,core_area_um2,1.03885e+06
dst_engine,die_area_um2,1.06e+06
dst_engine,excepted_endpoints,0
dst_engine,exceptions,2
dst_engine,hold_slack_ns,0.0765
dst_engine,period_ns,11.072
dst_engine,power_mw,31.0171
dst_engine,setup_slack_ns,0.206733
dst_engine,synth_cells,16155
dst_engine,timed_endpoints,24203
dst_engine,wire_length_um,1.30013e+06
ludlow,bench_decode_cycles,45912
ludlow,bench_decoded_bits,15304
ludlow,cell_area_um2,262976
ludlow,core_area_um2,4.72805e+06
ludlow,cycles_per_bit,3
ludlow,die_area_um2,8.65865e+06
ludlow,excepted_endpoints,309
ludlow,exceptions,45
ludlow,hold_slack_ns,0.08791
ludlow,max_delays_ns,156.432
ludlow,multicycles,2
ludlow,period_ns,44.288
ludlow,setup_slack_ns,0.071928
ludlow,synth_cells,10123
ludlow,timed_endpoints,13838
ludlow,wire_length_um,978861
