# Lane partition of the low-power revision (dce_lane_lp): the revision's copy of
# the RTL with its clock gates, synthesized and laid out in the 1.2 lane's
# outline and pins under the base's constraints; its modes, macros and port
# budgets are the base lane's
include = "signoff/dce_lane_lp.limits.toml"
design = "$design_json"

[vars]
design_json = "build/dce_lane_lp/dce_lane.json"

[files]
synth = "build/dce_lane_lp/synth/dce_lane.v"
def = "build/dce_lane_lp/final/dce_lane.def"
gds = "build/dce_lane_lp/final/dce_lane.gds"

# A drop-in for the 1.2 lane: the same ports, pin shapes, pin order and
# outline as the 1.2 lane's routed layout of the same build
[frozen]
start = "build/dce_lane/final/dce_lane.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
sdc = ["constraints/dce_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets in functional mode. Every lane port is a register at the lane, and the
# top's register for it stands within about 150 um, so each side gets about half of
# the 941 ps period. diff_ready goes into logic at the lane, which keeps 520 ps for it.
[[timing.port]]
name = "diff_ready"
modes = ["func"]
input_ns = [0.0, 0.421]

# scan_out runs on through the top to the die edge, so the lane keeps only 200 ps
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.741]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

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

# The lane alone with a behavioural crossbar whose reads take nine and ten
# edges. The top's hub returns every read in six, so a lane there never has
# two reads in flight and the latency monitor's second stamp stays unused.
# The third run, at the top's six, holds every tile from the third on to the
# revision's 11,857 cycles, because a unit that finishes a cycle early
# changes only the timing at the ports.
[[extra_bench]]
top = "dce_lane_tb"
files = ["tests/unit/dce_lane_tb.sv"]
plusargs = ["+latency=10", "+latency=9 +case=tests/cases/dr5 +stall=30 +hold=300", "+tile_cycles=11857"]
