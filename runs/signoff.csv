name,figure,value
hdr_lane,bench_cycles,17694
hdr_lane,bench_pixels_per_kcycle,953
hdr_lane,cell_area_um2,5264.49
hdr_lane,core_area_um2,17402.3
hdr_lane,die_area_um2,17984.9
hdr_lane,excepted_endpoints,0
hdr_lane,exceptions,2
hdr_lane,hold_slack_ns,0.0128
hdr_lane,period_ns,0.909
hdr_lane,power_mw,55.0029
hdr_lane,setup_slack_ns,0.020236
hdr_lane,synth_cells,27139
hdr_lane,timed_endpoints,31600
hdr_lane,wire_length_um,192022
hdr_lane_1250,bench_cycles,17694
hdr_lane_1250,bench_pixels_per_kcycle,953
hdr_lane_1250,cell_area_um2,5324.86
hdr_lane_1250,core_area_um2,17633
hdr_lane_1250,die_area_um2,18219.5
hdr_lane_1250,excepted_endpoints,0
hdr_lane_1250,exceptions,2
hdr_lane_1250,hold_slack_ns,0.011369
hdr_lane_1250,period_ns,0.8
hdr_lane_1250,power_mw,62.4554
hdr_lane_1250,setup_slack_ns,0.018495
hdr_lane_1250,synth_cells,28071
hdr_lane_1250,timed_endpoints,31600
hdr_lane_1250,wire_length_um,194862
hdr_top,bench_frame_cycles,66533
hdr_top,bench_pixels_per_kcycle,3693
hdr_top,cell_area_um2,4982.53
hdr_top,core_area_um2,27149.6
hdr_top,die_area_um2,108005
hdr_top,excepted_endpoints,1489
hdr_top,exceptions,15
hdr_top,hold_slack_ns,0.013435
hdr_top,max_delays_ns,13.068
hdr_top,period_ns,0.909
hdr_top,power_mw,266.211
hdr_top,setup_slack_ns,0.037459
hdr_top,synth_cells,20780
hdr_top,timed_endpoints,34497
hdr_top,wire_length_um,453153
hdr_top_1250,bench_frame_cycles,66443
hdr_top_1250,bench_pixels_per_kcycle,3698
hdr_top_1250,cell_area_um2,5277.9
hdr_top_1250,core_area_um2,26222.1
hdr_top_1250,die_area_um2,108570
hdr_top_1250,excepted_endpoints,1517
hdr_top_1250,exceptions,15
hdr_top_1250,hold_slack_ns,0.01152
hdr_top_1250,max_delays_ns,12.85
hdr_top_1250,period_ns,0.8
hdr_top_1250,power_mw,303.96
hdr_top_1250,setup_slack_ns,0.021183
hdr_top_1250,synth_cells,21544
hdr_top_1250,timed_endpoints,36687
hdr_top_1250,wire_length_um,456095
hdr_top_eco,bench_frame_cycles,66533
hdr_top_eco,bench_pixels_per_kcycle,3693
hdr_top_eco,cell_area_um2,5008.42
hdr_top_eco,core_area_um2,27149.6
hdr_top_eco,die_area_um2,108005
hdr_top_eco,excepted_endpoints,1517
hdr_top_eco,exceptions,15
hdr_top_eco,hold_slack_ns,0.013378
hdr_top_eco,max_delays_ns,13.068
hdr_top_eco,period_ns,0.909
hdr_top_eco,power_mw,266.271
hdr_top_eco,setup_slack_ns,0.036771
hdr_top_eco,synth_cells,20819
hdr_top_eco,timed_endpoints,34625
hdr_top_eco,wire_length_um,458815
hdr_top_eco_vectors,bench_frame_cycles,66533
hdr_top_eco_vectors,bench_pixels_per_kcycle,3693
hdr_top_eco_vectors,cell_area_um2,5008.65
hdr_top_eco_vectors,core_area_um2,27149.6
hdr_top_eco_vectors,die_area_um2,108005
hdr_top_eco_vectors,excepted_endpoints,1517
hdr_top_eco_vectors,exceptions,15
hdr_top_eco_vectors,hold_slack_ns,0.013378
hdr_top_eco_vectors,max_delays_ns,13.068
hdr_top_eco_vectors,period_ns,0.909
hdr_top_eco_vectors,power_mw,266.271
hdr_top_eco_vectors,setup_slack_ns,0.036771
hdr_top_eco_vectors,synth_cells,20851
hdr_top_eco_vectors,timed_endpoints,34625
hdr_top_eco_vectors,wire_length_um,458832
