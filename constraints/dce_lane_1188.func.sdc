# dce_lane at the 1.1875 GHz grade, functional mode (ps, fF)

# Core clock
create_clock -name clk_core -period 842 [get_ports clk]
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

# Port budgets against the mean clock arrival at the lane registers, split
# again over the 814 ps that the 842 ps period leaves after uncertainty
# (doc/plan.rst, Release 1.4). The 1.3 layouts timed at 842 ps showed the
# lane spending about 325 ps from its port registers to its outputs and the
# top about 505 ps from the lane pins through the crossbar to the hub's
# registers, against 220 ps inside the lane from its inputs. Outputs
# therefore leave 500 ps to the top and keep 314 ps in the lane; inputs keep
# the even split, 419 ps outside and 395 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set_input_delay {*}$outside -max 419 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# diff_ready goes into logic at the lane, not into a port register: the lane
# keeps 467 ps of the period for it (439 ps after uncertainty, 520 ps at
# 941 ps scaled by 814/913 and rounded up) and the top gets 375 ps
set_input_delay {*}$outside -max 375 [get_ports diff_ready]
set_input_delay {*}$outside -min 0 [get_ports diff_ready]

# scan_out crosses the top to the die edge, where the chip's own port takes
# half the period, 421 ps. Of the other 421 ps the lane keeps 190 ps for the
# chain's last flop and its port buffer (162 ps after uncertainty; the 1.3
# lane needed 148 ps at 842 ps), and the top keeps 231 ps for its wire to the
# pad. The lane's output delay is then 842 - 190 = 652 ps.
set_output_delay {*}$outside -max 652 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
