run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
lane_count_sad32,synthesis,,,,,,8381,26852
lane_count_sad48,synthesis,,,,,,8794,30201
lane_place_first,placement,-0.185,-27.705,-0.0003,0.10,,9910,
lane_place_margin,placement,-0.019,-0.219,-0.0003,0.10,,10126,
lane_place,placement,0.028,0.000,-0.0006,0.10,,9245,28428
