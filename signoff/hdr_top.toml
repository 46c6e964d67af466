include = ["signoff/hdr_top.limits.toml", "signoff/hdr_top.power.toml"]
design = "designs/hdr_top.json"

# Lane views: the routed lane's, or those of the placed lane for an early
# run before it is routed (-D lane_views=build/hdr_top/lane_views)
[vars]
lane_views = "build/hdr_lane/final"

[files]
synth = "build/hdr_top/synth/hdr_top.v"
def = "build/hdr_top/final/hdr_top.def"
gds = "build/hdr_top/final/hdr_top.gds"

[[mode]]
name = "func"
sdc = ["flow/hdr_top/hdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hdr_top/hdr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "hdr_lane"
lef = "$lane_views/hdr_lane.lef"
gds = "build/hdr_lane/final/hdr_lane.gds"
lib = { slow = "$lane_views/hdr_lane_slow.lib", fast = "$lane_views/hdr_lane_fast.lib", typical = "$lane_views/hdr_lane_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports carry no functional data, but every port needs a budget; they
# take the shift mode's 40% in the functional mode too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
