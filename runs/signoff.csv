name,figure,value
tnr,bench_tile_cycles,1754
tnr,bench_tile_cycles_wmin,1781
tnr,cell_area_um2,1.45087e+06
tnr,core_area_um2,4.72086e+06
tnr,die_area_um2,4.75778e+06
tnr,excepted_endpoints,960
tnr,exceptions,14
tnr,hold_slack_ns,0.068194
tnr,max_delays_ns,48.51
tnr,period_ns,8.51
tnr,power_mw,86.7731
tnr,setup_slack_ns,0.162343
tnr,synth_cells,70888
tnr,timed_endpoints,51888
tnr,wire_length_um,5.86802e+06
