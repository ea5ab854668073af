# Lane electrical repair and detailed placement, timed at SS with ideal clocks

source $::env(FLOW_COMMON)/setup.tcl
load_stage $::env(STAGE_IN)

estimate_parasitics -placement
repair_design
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
