# Lane partition at the 1.1875 GHz grade (dce_lane_1188): the 1.2 lane's synthesized
# netlist laid out again under the 842 ps constraints, its modes, macros and port budgets
include = "signoff/dce_lane_1188.limits.toml"
design = "$design_json"

[vars]
design_json = "build/dce_lane_1188/dce_lane.json"

[files]
synth = "build/dce_lane/synth/dce_lane.v"
def = "build/dce_lane_1188/final/dce_lane.def"
gds = "build/dce_lane_1188/final/dce_lane.gds"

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

# The bank SRAM of the top, which the top-level testbench needs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dce_lane_1188.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets in functional mode, split again over the 814 ps that the
# 842 ps period leaves after uncertainty (constraints/dce_lane_1188.func.sdc).
# diff_ready goes into logic at the lane, which keeps 467 ps for it.
[[timing.port]]
name = "diff_ready"
modes = ["func"]
input_ns = [0.0, 0.375]

# scan_out runs on through the top to the die edge, so the lane keeps only 190 ps
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.652]

# Outputs leave 500 ps to the top's crossbar stage, inputs keep the even split
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.419]
output_ns = [0.0, 0.500]

# Every port in scan shift: half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of the top, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
