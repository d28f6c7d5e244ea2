name,figure,value
mfp_plane,bench_band_fill_cycles,1762
mfp_plane,bench_band_row_cycles,96
mfp_plane,bench_shift_end_ns,21393
mfp_plane,bench_shift_start_ns,8593
mfp_plane,bench_stream_end_ns,39986
mfp_plane,bench_stream_start_ns,1988
mfp_plane,cell_area_um2,4503.86
mfp_plane,core_area_um2,19007.7
mfp_plane,die_area_um2,20219.8
mfp_plane,excepted_endpoints,0
mfp_plane,exceptions,3
mfp_plane,hold_slack_ns,0.008261
mfp_plane,period_ns,1
mfp_plane,power_mw,25.235
mfp_plane,setup_slack_ns,0.018991
mfp_plane,synth_cells,27749
mfp_plane,timed_endpoints,35584
mfp_plane,wire_length_um,194958
mfp_plane-shift,bench_band_fill_cycles,1762
mfp_plane-shift,bench_band_row_cycles,96
mfp_plane-shift,bench_shift_end_ns,21393
mfp_plane-shift,bench_shift_start_ns,8593
mfp_plane-shift,bench_stream_end_ns,39986
mfp_plane-shift,bench_stream_start_ns,1988
mfp_plane-shift,cell_area_um2,4503.86
mfp_plane-shift,core_area_um2,19007.7
mfp_plane-shift,die_area_um2,20219.8
mfp_plane-shift,excepted_endpoints,0
mfp_plane-shift,exceptions,3
mfp_plane-shift,hold_slack_ns,0.008261
mfp_plane-shift,period_ns,1
mfp_plane-shift,power_mw,6.56183
mfp_plane-shift,setup_slack_ns,0.018991
mfp_plane-shift,synth_cells,27749
mfp_plane-shift,timed_endpoints,35584
mfp_plane-shift,wire_length_um,194958
mfp_top,bench_band_fill_cycles,1762
mfp_top,bench_band_row_cycles,96
mfp_top,bench_shift_end_ns,21393
mfp_top,bench_shift_start_ns,8593
mfp_top,bench_stream_end_ns,39986
mfp_top,bench_stream_start_ns,1988
mfp_top,cell_area_um2,4730.86
mfp_top,core_area_um2,138059
mfp_top,die_area_um2,141374
mfp_top,excepted_endpoints,3360
mfp_top,exceptions,13
mfp_top,hold_slack_ns,0.00748
mfp_top,max_delays_ns,1
mfp_top,period_ns,1
mfp_top,power_mw,120.928
mfp_top,setup_slack_ns,0.040628
mfp_top,synth_cells,29535
mfp_top,timed_endpoints,42782
mfp_top,wire_length_um,310972
mfp_top-shift,bench_band_fill_cycles,1762
mfp_top-shift,bench_band_row_cycles,96
mfp_top-shift,bench_shift_end_ns,21393
mfp_top-shift,bench_shift_start_ns,8593
mfp_top-shift,bench_stream_end_ns,39986
mfp_top-shift,bench_stream_start_ns,1988
mfp_top-shift,cell_area_um2,4730.86
mfp_top-shift,core_area_um2,138059
mfp_top-shift,die_area_um2,141374
mfp_top-shift,excepted_endpoints,3360
mfp_top-shift,exceptions,13
mfp_top-shift,hold_slack_ns,0.00748
mfp_top-shift,max_delays_ns,1
mfp_top-shift,period_ns,1
mfp_top-shift,power_mw,33.4536
mfp_top-shift,setup_slack_ns,0.040628
mfp_top-shift,synth_cells,29535
mfp_top-shift,timed_endpoints,42782
mfp_top-shift,wire_length_um,310972
