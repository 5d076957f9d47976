name,figure,value
tnr,bench_tile_cycles,1754
tnr,bench_tile_cycles_wmin,1295
tnr,cell_area_um2,1.25361e+06
tnr,core_area_um2,4.38011e+06
tnr,die_area_um2,4.41566e+06
tnr,excepted_endpoints,1100
tnr,exceptions,14
tnr,hold_slack_ns,0.077346
tnr,max_delays_ns,48.51
tnr,period_ns,8.51
tnr,power_mw,51.3902
tnr,setup_slack_ns,1.3448
tnr,synth_cells,49623
tnr,timed_endpoints,53074
tnr,wire_length_um,5.19119e+06
tnr_138,bench_tile_cycles,1754
tnr_138,bench_tile_cycles_wmin,1295
tnr_138,cell_area_um2,1.25361e+06
tnr_138,core_area_um2,4.38011e+06
tnr_138,die_area_um2,4.41566e+06
tnr_138,excepted_endpoints,1100
tnr_138,exceptions,14
tnr_138,hold_slack_ns,0.077346
tnr_138,max_delays_ns,47.24
tnr_138,period_ns,7.24
tnr_138,power_mw,60.3416
tnr_138,setup_slack_ns,0.0748
tnr_138,synth_cells,49623
tnr_138,timed_endpoints,53074
tnr_138,wire_length_um,5.19119e+06
tnr_frame_sad,bench_tile_cycles,1754
tnr_frame_sad,bench_tile_cycles_wmin,1295
tnr_frame_sad,cell_area_um2,1.25898e+06
tnr_frame_sad,core_area_um2,4.38011e+06
tnr_frame_sad,die_area_um2,4.41566e+06
tnr_frame_sad,excepted_endpoints,1100
tnr_frame_sad,exceptions,14
tnr_frame_sad,hold_slack_ns,0.052922
tnr_frame_sad,max_delays_ns,48.51
tnr_frame_sad,period_ns,8.51
tnr_frame_sad,power_mw,51.8837
tnr_frame_sad,setup_slack_ns,0.351856
tnr_frame_sad,synth_cells,49525
tnr_frame_sad,timed_endpoints,52906
tnr_frame_sad,wire_length_um,5.18178e+06
