name,figure,value
hdr_lane,bench_cycles,17830
hdr_lane,bench_pixels_per_kcycle,945
hdr_lane,cell_area_um2,5225.34
hdr_lane,core_area_um2,17402.3
hdr_lane,die_area_um2,17984.9
hdr_lane,excepted_endpoints,0
hdr_lane,exceptions,2
hdr_lane,hold_slack_ns,0.009368
hdr_lane,period_ns,0.909
hdr_lane,power_mw,54.7401
hdr_lane,setup_slack_ns,0.023446
hdr_lane,synth_cells,26844
hdr_lane,timed_endpoints,31540
hdr_lane,wire_length_um,191599
