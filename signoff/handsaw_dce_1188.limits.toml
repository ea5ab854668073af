# Handsaw-DCE top level, 1.1875 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# Bank power for the drop analysis, 2 mW at 1.0625 GHz scaled with the clock
macro_mw.fakeram_256x128 = 2.24

[timing]

# Clocks: register clock, core clock, scan shift
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.684
uncertainty_ns = [0.008, 0.028]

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

# Port budgets in functional mode, the same shares of the period as at 941 ps
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "s_ref_*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]

[[timing.port]]
name = "m_diff_*"
modes = ["func"]
input_ns = [0.0, 0.341]
output_ns = [0.0, 0.341]

[[timing.port]]
name = "m_spec_*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]

[[timing.port]]
name = ["fe_in*", "fe_out*"]
modes = ["func"]
input_ns = [0.0, 0.341]
output_ns = [0.0, 0.341]

# AXI4-Lite against the register clock, half of its 1684 ps
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.842]
output_ns = [0.0, 0.842]

# Register-clock phase from the chip's divider, held to the tightest stated budget
[[timing.port]]
name = "reg_phase"
modes = ["func"]
input_ns = [0.0, 0.341]

# Scan and test ports: half the period of their mode's clock
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift: half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of the neighbouring blocks, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate: 14,000 cycles a tile a lane, 16,000 with 8 CORDIC stages
[[goal]]
figure = "bench_cordic_stages"
min = 8
max = 16

[[goal]]
figure = "bench_tile_cycles"
max = 16000

[[goal]]
figure = "tile_cycle_margin"
value = "14000 + 2000 * max(0, 9 - bench_cordic_stages) - bench_tile_cycles"
min = 0

# Bank read latency: at most 6 cycles, the same for all 32 lane-bank pairs
[[goal]]
figure = "bench_read_latency_max"
max = 6

[[goal]]
figure = "read_latency_spread"
value = "bench_read_latency_max - bench_read_latency_min"
max = 0

# Outline of the 1.0625 GHz top: four lanes, 11.976 um channels, the bank band (264.33 x 339.12 um)
[[goal]]
figure = "die_area_um2"
max = 89640
