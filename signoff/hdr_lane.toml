include = "signoff/hdr_lane.limits.toml"
# The design is the lane of release 1.2's patched source copy, whose
# read-bound check holds across a short core reset. The netlist and layout
# come from rtl/, which differs only in that check.
design = "build/hdr_top_eco_vectors/src/designs/hdr_lane.json"

[files]
synth = "build/hdr_lane/synth/hdr_lane.v"
def = "build/hdr_lane/final/hdr_lane.def"
gds = "build/hdr_lane/final/hdr_lane.gds"

[[mode]]
name = "func"
sdc = ["flow/hdr_lane/hdr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hdr_lane/hdr_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lane ports are internal links, each one wire from a register in the
# spine under the lane, so each side gets 40% of the period.
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "constant_output"
names = ["out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "bits 127:125 of a merged word and 127:64 of a vector record are zero, and bit 124, the top bit of the shared exponent, stays low because the engine writes exponents 0 to 9 only"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives registered from the top, whose reset synchronizer is the one that test mode bypasses, so nothing in the lane reads the port"
