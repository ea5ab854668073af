# Handsaw-DCE top level, low-power revision with four sixteen-stage lanes: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0

[timing]

# Clocks: register clock, core clock, scan shift
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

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

# Port budgets in functional mode, against the 941 ps period
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "s_ref_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "m_diff_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_spec_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["fe_in*", "fe_out*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# AXI4-Lite against the register clock, 940 ps of 1882 ps
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Register-clock phase from the chip's divider, held to the tightest stated budget
[[timing.port]]
name = "reg_phase"
modes = ["func"]
input_ns = [0.0, 0.380]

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

# Sustained rate: sixteen CORDIC stages, 14,000 cycles a tile a lane
[[goal]]
figure = "bench_cordic_stages"
min = 16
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

# Outline of 1.2, kept for a drop-in part: four lanes, 11.976 um channels, the bank band (264.33 x 339.12 um)
[[goal]]
figure = "die_area_um2"
max = 89640
