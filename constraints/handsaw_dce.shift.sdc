# handsaw_dce scan shift mode, times in ps and loads in fF

# Shift clock
create_clock -name clk_shift -period 10000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Every chain shifts while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the register-clock gate open and bypasses the reset
# synchronizers, so one clock shifts every chain.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The banks' SRAM has only a typical view, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Neighbouring drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]

# Every clocked port, half the shift period
set clocked_inputs [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast s_ref_tdata* s_ref_tuser* s_ref_tvalid s_ref_tlast m_diff_tready m_spec_tready fe_in* reg_phase s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready scan_in* scan_en test_mode}]
set_input_delay {*}$shift -max 5000 $clocked_inputs
set_input_delay {*}$shift -min 0 $clocked_inputs
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# Asynchronous resets
# rst_n is asynchronous in every mode and reaches the registers through the
# synchronizer bypass here, so its reach is bounded by half the shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset, see above.
set_false_path -hold -from [get_ports rst_n]
# s_axil_aresetn is asynchronous in every mode, bounded like rst_n.
set_max_delay 5000 -ignore_clock_latency -from [get_ports s_axil_aresetn]
# No hold check on the asynchronous register-domain reset, see above.
set_false_path -hold -from [get_ports s_axil_aresetn]
