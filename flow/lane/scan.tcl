# Lane scan flops: every register swapped for its scan twin before placement

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
load_stage $::env(STAGE_IN)

scan_swap_flops
global_connect

save_stage 3_scan
