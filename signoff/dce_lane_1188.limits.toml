# Handsaw-DCE lane partition, 1.1875 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for the drop analysis, 1 mW at 1.0625 GHz scaled with the clock
macro_mw.fakeregfile_128x64 = 1.12
macro_mw.fakeram7_256x32 = 1.12

[timing]

# Clocks: core clock, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline of the 1.0625 GHz lane: 54% starting utilization, aspect 1.26 (126.14 x 100.44 um)
[[goal]]
figure = "die_area_um2"
max = 12670
