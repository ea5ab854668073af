# Top routing on M2 to M7: global route, repair, antenna check, detailed route, fill

source $::env(FLOW_COMMON)/setup.tcl
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
foreach hook $::env(STAGE_HOOKS) { source $hook }
set_propagated_clock [all_clocks]
set_routing_layers -clock $::env(CLOCK_LAYERS)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Global route
set_global_routing_layer_adjustment $::env(PIN_LAYERS) $::env(PIN_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_LAYERS) $::env(UPPER_ADJUSTMENT)
global_route -congestion_iterations 100 -congestion_report_file $reports/7_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_global_route

# Setup at SS and hold over both corners on the routed estimate, with the
# tree stage's hold margin. A wider margin here, once set for front-end inputs
# whose extracted hold came 14 ps under this estimate, padded some 2,800
# paths that met; the repair after detailed routing mends such gaps on the
# extracted wires instead.
global_route -start_incremental
repair_mode_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# GLOBAL_ROUTE_HOLD 0 leaves hold to the tree stage and the repair on
# extracted wires: where the global route's estimate of a clock net runs far
# from its extraction, this repair pads paths that meet hold once routed.
if {$::env(GLOBAL_ROUTE_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route.congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 7_global_route
report_corners 7_global_route_repaired

# ASAP7's LEF has no antenna rules, so this normally finds nothing. Anything
# it does find is bridged in metal, since the kit has no diode cell.
if {[check_antennas -report_file $reports/7_route.antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

detailed_route -output_drc $reports/7_route.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

# Repair on the extracted routes. The port budgets follow the clock
# arrivals, so they are read again on extracted wires first, as the final
# stage and sign-off read them.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach hook $::env(ROUTED_HOOKS) { source $hook }
set antennas [check_antennas -report_file $reports/7_route.antenna.rpt]
puts "route: $antennas antenna violations after detailed route"

# Fillers follow the shift-mode hold repair
save_stage 7_route
