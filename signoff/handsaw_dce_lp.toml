# Top level of the low-power revision (handsaw_dce_lp): the revision's copy of
# the revision-2 RTL with its clock gates, synthesized and laid out in the 1.2
# top's outline and pins under the base's constraints, with four dce_lane_lp;
# modes, macros, scan and crossings
include = "signoff/handsaw_dce_lp.limits.toml"
design = "$design_json"
patience = 2

[vars]
design_json = "build/handsaw_dce_lp/handsaw_dce.json"
lane_views = "build/dce_lane_lp/views"

[files]
synth = "build/handsaw_dce_lp/synth/handsaw_dce.v"
def = "build/handsaw_dce_lp/final/handsaw_dce.def"
gds = "build/handsaw_dce_lp/final/handsaw_dce.gds"

# A drop-in for the 1.2 top: the same ports, pin shapes, pin order and
# outline as the 1.2 top's routed layout of the same build
[frozen]
start = "build/handsaw_dce/final/handsaw_dce.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Bank SRAM: the kit's abstract with only a typical timing view
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# The lane's SRAMs, needed at both levels
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.sv"]

# The derivative lane, with a timing view for each corner from the lane flow
[[macro]]
name = "dce_lane"
lef = "$lane_views/dce_lane.lef"
gds = "build/dce_lane_lp/final/dce_lane.gds"
lib = { slow = "$lane_views/dce_lane_SS.lib", typical = "$lane_views/dce_lane_TT.lib", fast = "$lane_views/dce_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/handsaw_dce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/handsaw_dce.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are swapped in after the floorplan and stitched after global placement; the lanes' chains come with the lane"

# Register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "the register map is word-addressed, so address bits 1:0 are not read, and no register is wider than 24 bits, so synthesis drops the top byte of write data and its strobe"

# In test mode rst_n and s_axil_aresetn bypass their synchronizers, so the
# test modes take the bypass as it stands.
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test_mode routes both resets around their synchronizers, which the scan test controls directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, asserted at the synchronizer's first stage and released through it into clk_core"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
modes = ["func"]
reason = "register-domain reset from outside, synchronized into clk_reg"
