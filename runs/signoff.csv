name,figure,value
tnr,bench_tile_cycles,1754
tnr,bench_tile_cycles_wmin,1295
tnr,cell_area_um2,1.24541e+06
tnr,core_area_um2,4.38011e+06
tnr,die_area_um2,4.41566e+06
tnr,excepted_endpoints,964
tnr,exceptions,14
tnr,hold_slack_ns,0.053957
tnr,max_delays_ns,48.51
tnr,period_ns,8.51
tnr,power_mw,51.8007
tnr,setup_slack_ns,0.36286
tnr,synth_cells,49083
tnr,timed_endpoints,52362
tnr,wire_length_um,5.0986e+06
