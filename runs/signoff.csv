name,figure,value
tnr,bench_tile_cycles,1754
tnr,bench_tile_cycles_wmin,1295
tnr,cell_area_um2,1.47243e+06
tnr,core_area_um2,4.72206e+06
tnr,die_area_um2,4.75899e+06
tnr,excepted_endpoints,964
tnr,exceptions,14
tnr,hold_slack_ns,0.059524
tnr,max_delays_ns,48.51
tnr,period_ns,8.51
tnr,power_mw,86.4583
tnr,setup_slack_ns,0.386463
tnr,synth_cells,71201
tnr,timed_endpoints,51900
tnr,wire_length_um,5.88168e+06
