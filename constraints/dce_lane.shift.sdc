# dce_lane, scan shift mode (ps, fF)

# Shift clock on the core clock port
create_clock -name clk_shift -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# Shift enabled, clock gates held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The lane SRAMs have typical views only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port gets half the shift period on either side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
