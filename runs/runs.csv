run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
lane_count_sad32,synthesis,,,,,,8381,26852
lane_count_sad48,synthesis,,,,,,8794,30201
lane_place_first,placement,-0.185,-27.705,-0.0003,0.10,,9910,
lane_place_margin,placement,-0.019,-0.219,-0.0003,0.10,,10126,
lane_place,placement,0.028,0.000,-0.0006,0.10,,9245,28428
lane_cts_scan_enable,clock tree,0.018,0.000,0.010,,,9473,
lane_route_first,detailed route,0.017,0.000,0.010,76,8,9504,
lane_signoff_first,sign-off,0.025,0.000,0.003,58,28,9492,31005
lane_signoff_grid,sign-off,0.036,0.000,0.011,0,0,9525,31401
lane_signoff,sign-off,0.023,0.000,0.009,0,0,9541,31804
top_place_trial,placement,-0.057,-0.364,-0.0091,60,,,
top_place_first,placement,-0.269,-8.886,-0.0101,,,,
top_place_scan_ports,placement,0.023,0.000,-0.0026,1232,,,
top_place_repair,placement,0.068,0.000,0.0032,594,,,
top_place,placement,0.043,0.000,0.0059,16,,7282,25252
top_route_on_side,global route,,,,,,,
top_place_upright,placement,0.045,0.000,0.0121,2034,,,
top_place_apart,placement,0.075,0.000,0.0080,66,,,
top_route_first,detailed route,,,,,126,,
top_route_clock_pins,detailed route,,,,,2,,
top_route_clean,detailed route,,,,21,0,,
top_signoff_first,sign-off,,,,21,,,
top_signoff_shared_tie,sign-off,,,,6,,,
top_signoff,sign-off,0.0555,0.000,0.0110,9,,,
lane_signoff_release,sign-off,0.028,0.000,0.012,0,0,9500,31838
lane_signoff_descriptor,sign-off,0.041,0.000,0.012,0,0,9525,32043
top_signoff_port_buffer,sign-off,,,,,,,
top_signoff_released_lane,sign-off,0.0376,0.000,0.0099,16,0,,32402
clean_run1_lane,sign-off,0.020,0.000,0.0128,0,0,9518,31914
clean_run1_top,sign-off,0.0390,0.000,0.0125,5,0,,32224
clean_run2_lane,sign-off,0.020,0.000,0.0128,0,0,9518,31914
clean_run2_top,sign-off,0.0375,0.000,0.0134,20,0,,32279
eco_try1_top,eco route,-0.1671,,-0.0033,,0,,
eco_try2_top,eco route,-0.0595,,-0.0001,,0,,
eco_dev_top,eco route,0.0346,,0.0051,,0,,
eco_dev_top,sign-off,0.0368,0.000,0.0134,,0,,32490
clean_run3_lane,sign-off,0.020,0.000,0.0128,0,0,9518,31914
clean_run3_top_eco,sign-off,0.0368,0.000,0.0134,,0,,32490
vec_dev_top,eco route,0.0346,,0.0051,,0,,
vec_dev_top,sign-off,0.0368,0.000,0.0134,,0,,32493
clean_run18_lane,sign-off,0.020,0.000,0.0128,0,0,9518,31914
clean_run18_top_vectors,sign-off,0.0368,0.000,0.0134,,0,,32493
grade_trial_lane_rvt_first,placement,0.0029,0.000,0.0001,,,,28079
grade_trial_lane_lvt_first,placement,0.0172,0.000,-0.0001,,,,28079
grade_trial_top_rvt_first,placement,0.0361,0.000,0.0093,,,,20821
grade_trial_top_lvt_first,placement,0.0316,0.000,0.0078,,,,20876
grade_1250_lane,placement,0.0212,0.000,0.0013,,,,28071
grade_1250_top_release_1.2_rtl,placement,0.0286,0.000,-0.0027,,,,21002
grade_1250_top,placement,0.0483,0.000,0.0107,7,,,21544
grade_1250_lane,sign-off,0.0185,0.000,0.0114,0,0,9578,32746
grade_1250_top,sign-off,0.0212,0.000,0.0115,,0,,33640
