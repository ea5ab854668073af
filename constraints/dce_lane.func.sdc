# dce_lane, functional mode (ps, fF)

# Core clock
create_clock -name clk_core -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets against the mean clock arrival at the lane registers.
# Every crossing runs register to register over at most about 150 um, so each side
# gets about half of the 941 ps period: 470 ps outside, 443 ps inside after uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set_input_delay {*}$outside -max 470 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 470 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# diff_ready goes into logic at the lane, not into a port register, so the lane
# keeps 520 ps of the period for it and the top gets the other 421 ps
set_input_delay {*}$outside -max 421 [get_ports diff_ready]
set_input_delay {*}$outside -min 0 [get_ports diff_ready]

# scan_out crosses the top to the die edge, where the chip's own port takes 470 ps
# of the period. The lane keeps 200 ps of the other 471 ps for the chain's last flop
# and its port buffer (172 ps after uncertainty), and the top keeps 271 ps for its
# wire to the pad. The lane's output delay is then 941 - 200 = 741 ps.
set_output_delay {*}$outside -max 741 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
