# Top final database, DEF and netlist, then timing on extracted wires

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/clock.tcl
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]

# Written before extraction, which drops the router's patches from the database
set out $::env(STAGE_DIR)
write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Port budgets again, against the arrivals on extracted wires
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_stage 8_final
report_corners 8_final
report_clock_tree 8_final clk_core
report_lane_clocks $out/reports/8_final.lane_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_final.electrical.rpt
check_antennas -report_file $out/reports/8_final.antenna.rpt
