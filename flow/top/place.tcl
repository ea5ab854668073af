# Top electrical and setup repair and detailed placement, timed at SS with ideal clocks

source $::env(FLOW_COMMON)/setup.tcl
load_stage $::env(STAGE_IN)

estimate_parasitics -placement
repair_design
global_connect

# Setup repair ahead of the tree, so the placed reports show what the logic
# and the wires leave, not the high-fanout enables of the hub
repair_timing -setup -skip_pin_swap
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
