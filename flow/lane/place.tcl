# Lane electrical and setup repair and detailed placement, timed at SS with ideal clocks

source $::env(FLOW_COMMON)/setup.tcl
load_stage $::env(STAGE_IN)

# Wire estimate on the layers that carry most of the lane's short signal nets
set_wire_rc -signal -layers $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

# Slew, capacitance and fanout
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)

# Setup only. Hold is repaired once the clock tree gives real skews.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
