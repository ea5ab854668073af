# Handsaw-DCE lane partition, low-power revision: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeram7_256x32 = 1.0

[timing]

# Clocks: core clock, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline of 1.2, kept for a drop-in part: 54% starting utilization, aspect 1.26 (126.14 x 100.44 um)
[[goal]]
figure = "die_area_um2"
max = 12670
