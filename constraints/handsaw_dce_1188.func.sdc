# handsaw_dce at the 1.1875 GHz grade, functional mode, times in ps and loads in fF

# Core clock
create_clock -name clk_core -period 842 [get_ports clk]

# Register clock, found at the output of the one clock gate under the clock
# and reset unit
set register_clock_pin {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match *clock_reset* [get_full_name $pin]]} {
        lappend register_clock_pin $pin
    }
}
if {[llength $register_clock_pin] != 1} {
    error "expected one register-clock gate under the clock and reset unit, found [llength $register_clock_pin]"
}
# The gate passes every other core edge, so the generated clock keeps the
# core clock's high phase (master edges 1, 2 and 5) at half its rate.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} $register_clock_pin

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift and test bypasses are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with the clock gates and reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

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
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# Test pixels
set_input_delay {*}$core -max 376 [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast}]
set_output_delay {*}$core -max 376 [get_ports s_pix_tready]
set_output_delay {*}$core -min 0 [get_ports s_pix_tready]

# Reference spectra
set_input_delay {*}$core -max 448 [get_ports {s_ref_tdata* s_ref_tuser* s_ref_tvalid s_ref_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_ref_tdata* s_ref_tuser* s_ref_tvalid s_ref_tlast}]
set_output_delay {*}$core -max 448 [get_ports s_ref_tready]
set_output_delay {*}$core -min 0 [get_ports s_ref_tready]

# Differences
set_input_delay {*}$core -max 341 [get_ports m_diff_tready]
set_input_delay {*}$core -min 0 [get_ports m_diff_tready]
set_output_delay {*}$core -max 341 [get_ports {m_diff_tdata* m_diff_tuser* m_diff_tvalid m_diff_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_diff_tdata* m_diff_tuser* m_diff_tvalid m_diff_tlast}]

# Test spectra
set_input_delay {*}$core -max 448 [get_ports m_spec_tready]
set_input_delay {*}$core -min 0 [get_ports m_spec_tready]
set_output_delay {*}$core -max 448 [get_ports {m_spec_tdata* m_spec_tuser* m_spec_tvalid m_spec_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_spec_tdata* m_spec_tuser* m_spec_tvalid m_spec_tlast}]

# Front-end bus
set_input_delay {*}$core -max 341 [get_ports fe_in*]
set_input_delay {*}$core -min 0 [get_ports fe_in*]
set_output_delay {*}$core -max 341 [get_ports fe_out*]
set_output_delay {*}$core -min 0 [get_ports fe_out*]

# Register-clock phase
set_input_delay {*}$core -max 341 [get_ports reg_phase]
set_input_delay {*}$core -min 0 [get_ports reg_phase]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$register -max 842 $axil_inputs
set_input_delay {*}$register -min 0 $axil_inputs
set_output_delay {*}$register -max 842 $axil_outputs
set_output_delay {*}$register -min 0 $axil_outputs

# Scan and test ports, half the core period
set_input_delay {*}$core -max 421 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 421 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n asserts the core synchronizer's first stage without a clock, so
# only its reach is bounded (one core period) and it has no hold check.
set_max_delay 842 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset, see above.
set_false_path -hold -from [get_ports rst_n]
# s_axil_aresetn is synchronized into clk_reg and bounded by that period.
set_max_delay 1684 -ignore_clock_latency -from [get_ports s_axil_aresetn]
# No hold check on the asynchronous register-domain reset, see above.
set_false_path -hold -from [get_ports s_axil_aresetn]
