name,figure,value
dst_engine,bench_decode_cycles,45912
dst_engine,bench_decoded_bits,15304
dst_engine,cell_area_um2,409283
dst_engine,core_area_um2,1.03885e+06
dst_engine,die_area_um2,1.06e+06
dst_engine,excepted_endpoints,0
dst_engine,exceptions,2
dst_engine,hold_slack_ns,0.052696
dst_engine,period_ns,11.072
dst_engine,power_mw,30.8306
dst_engine,setup_slack_ns,0.337241
dst_engine,synth_cells,16155
dst_engine,timed_endpoints,24203
dst_engine,wire_length_um,1.27193e+06
ludlow,bench_decode_cycles,45912
ludlow,bench_decoded_bits,15304
ludlow,cell_area_um2,265929
ludlow,core_area_um2,4.72805e+06
ludlow,cycles_per_bit,3
ludlow,die_area_um2,8.65865e+06
ludlow,excepted_endpoints,309
ludlow,exceptions,49
ludlow,hold_slack_ns,0.059489
ludlow,max_delays_ns,156.432
ludlow,multicycles,2
ludlow,period_ns,44.288
ludlow,power_mw,84.7544
ludlow,setup_slack_ns,0.264815
ludlow,synth_cells,10388
ludlow,timed_endpoints,14065
ludlow,wire_length_um,1.02445e+06
ludlow_eco1,bench_decode_cycles,45912
ludlow_eco1,bench_decoded_bits,15304
ludlow_eco1,cell_area_um2,271160
ludlow_eco1,core_area_um2,4.72805e+06
ludlow_eco1,cycles_per_bit,3
ludlow_eco1,die_area_um2,8.65865e+06
ludlow_eco1,excepted_endpoints,313
ludlow_eco1,exceptions,47
ludlow_eco1,hold_slack_ns,0.053851
ludlow_eco1,max_delays_ns,156.432
ludlow_eco1,multicycles,2
ludlow_eco1,period_ns,44.288
ludlow_eco1,power_mw,84.8187
ludlow_eco1,setup_slack_ns,0.235409
ludlow_eco1,synth_cells,10372
ludlow_eco1,timed_endpoints,14062
ludlow_eco1,wire_length_um,1.04926e+06
