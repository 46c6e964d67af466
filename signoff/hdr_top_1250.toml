# Release 2.0: the top at 1.25 GHz, built from the grade's source copy on
# the grade's lane
include = ["signoff/hdr_top_1250.limits.toml", "signoff/hdr_top_1250.power.toml"]
design = "build/grade_1250/src/designs/hdr_top.json"

# Lane views: the routed lane's, or those of the placed lane for an early
# run before it is routed (-D lane_views=build/hdr_top_1250/lane_views)
[vars]
lane_views = "build/hdr_lane_1250/final"

[files]
synth = "build/hdr_top_1250/synth/hdr_top.v"
def = "build/hdr_top_1250/final/hdr_top.def"
gds = "build/hdr_top_1250/final/hdr_top.gds"

[[mode]]
name = "func"
sdc = ["flow/hdr_top_1250/hdr_top_func.sdc"]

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
gds = "build/hdr_lane_1250/final/hdr_lane.gds"
report = "build/signoff/hdr_lane_1250/report.json"
lib = { slow = "$lane_views/hdr_lane_slow.lib", fast = "$lane_views/hdr_lane_fast.lib", typical = "$lane_views/hdr_lane_typical.lib" }

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB-Lite access completes with zero wait states and an OKAY response"

[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_awid", "m_axi_arlen", "m_axi_awlen", "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_arlock", "m_axi_awlock", "m_axi_arcache", "m_axi_awcache", "m_axi_arprot", "m_axi_awprot", "m_axi_wlast"]
reason = "every AXI transfer is one beat of 64 bytes on one ID with fixed burst, cache and protection attributes"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every beat moves a whole 64-byte line at an aligned address, so the six low address bits are zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is taken as a 32-bit access to the word at haddr[11:2], and htrans[1] alone tells an active transfer from an idle one"

[[allow]]
what = "unread_input"
names = ["m_axi_rid", "m_axi_bid", "m_axi_rlast"]
reason = "the port issues one ID and single-beat transfers, so the response IDs and the last flag carry nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_cfg_cdc.u_hresetn_sync.stage1"]
reason = "the AHB reset enters the core clock domain through a two-flop synchronizer, which tells the start logic that an AHB reset overlapped a copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.active", "u_cfg_cdc.alive", "u_cfg_cdc.done_request", "u_cfg_cdc.done_seen", "u_cfg_cdc.error_request", "u_cfg_cdc.error_seen", "u_cfg_cdc.request"]
reason = "start request, completion requests, their acknowledges and the core status are single levels, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_bits", "u_regs.gain", "u_regs.ghost_slope", "u_regs.ghost_threshold", "u_regs.motion_penalty", "u_regs.noise_floor", "u_regs.out_base_high", "u_regs.out_base_low", "u_regs.raw_base_high", "u_regs.raw_base_low", "u_regs.recursion_weight", "u_regs.ref_base_high", "u_regs.ref_base_low", "u_regs.rows", "u_regs.sat_level", "u_regs.stride", "u_regs.tiles", "u_regs.vec_in_base_high", "u_regs.vec_in_base_low", "u_regs.vec_out_base_high", "u_regs.vec_out_base_low"]
to = ["u_cfg_cdc.settings"]
reason = "the settings are held while a start is pending, and the core copies them through a clock gate opened by the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cause_launch"]
to = ["u_regs.error_cause"]
reason = "the launch register loads only when an error request rises and holds until the next, which follows the full return of the handshake; the register side takes it in the cycle in which the synchronized request sets INT_STATUS.ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cycles", "u_cfg_cdc.stalls"]
to = ["u_regs.cycles", "u_regs.stalls"]
reason = "the counters stop at the end of a frame, and the register side captures them through a clock gate opened by the synchronized completion request"

[[crossing]]
scheme = "static"
from = ["u_lane*.out_data"]
to = ["u_writeback.g_lane_bank[*].hold_q", "u_writeback.g_quarter[*].quarter_q", "u_writeback.u_stage_high.u_ram.wd_in"]
reason = "bits 127:124 of a lane's output word are constant inside the lane, so its timing view gives them no arc and they read as unclocked, while the other bits are timed on clk"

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
