name,figure,value
hdr_lane,bench_cycles,17694
hdr_lane,bench_pixels_per_kcycle,953
hdr_lane,cell_area_um2,5271.09
hdr_lane,core_area_um2,17402.3
hdr_lane,die_area_um2,17984.9
hdr_lane,excepted_endpoints,0
hdr_lane,exceptions,2
hdr_lane,hold_slack_ns,0.012071
hdr_lane,period_ns,0.909
hdr_lane,power_mw,55.0281
hdr_lane,setup_slack_ns,0.041431
hdr_lane,synth_cells,27121
hdr_lane,timed_endpoints,31670
hdr_lane,wire_length_um,189288
hdr_top,bench_frame_cycles,66533
hdr_top,bench_pixels_per_kcycle,3693
hdr_top,cell_area_um2,5132.39
hdr_top,core_area_um2,27149.6
hdr_top,die_area_um2,108005
hdr_top,excepted_endpoints,1489
hdr_top,exceptions,15
hdr_top,hold_slack_ns,0.012139
hdr_top,max_delays_ns,13.068
hdr_top,period_ns,0.909
hdr_top,power_mw,266.605
hdr_top,setup_slack_ns,0.02127
hdr_top,synth_cells,20840
hdr_top,timed_endpoints,34765
hdr_top,wire_length_um,454808
