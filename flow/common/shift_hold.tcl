# Hold repair in scan shift on the routed database, then fillers

source $::env(FLOW_COMMON)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
foreach hook $::env(STAGE_HOOKS) { source $hook }
set_propagated_clock [all_clocks]
set_routing_layers -clock $::env(CLOCK_LAYERS)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# The routing stage repairs hold in the functional mode only. In shift the
# register-clock gate is held open and every port is timed against the shift
# clock, so some inputs reach their flops earlier than in the functional
# mode. Only the ends under the margin get padding, on extracted wires.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners 7_shift_hold_before
foreach hook $::env(ROUTED_HOOKS) { source $hook }
report_corners 7_shift_hold_after

# Fillers have only supply pins, so they go in after the signal wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_shift_hold
