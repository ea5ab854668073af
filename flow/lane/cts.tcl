# Lane clock tree at SS, then setup repair at SS and hold repair at SS and FF

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/clock.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/spares.tcl
load_stage $::env(STAGE_IN)

# The platform's clock wire of 51 ohm/um is far above M5's 19, on which the trunks run
set_wire_rc -signal -layers $::env(SIGNAL_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement

# Tree on the registers, SRAMs hung on its leaves afterwards
set spare_clocks [spare_detach_clocks]
set sram_clocks [detach_macro_clocks $::env(MACRO_CLOCK_PINS)]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -no_inverters
spare_attach_clocks $spare_clocks
attach_macro_clocks $sram_clocks $::env(MACRO_CLOCK_BUFFER) $::env(MACRO_CLOCK_DEPTH)
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

# Port budgets now follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan order on the tree's leaves, ahead of hold repair
scan_restitch $::env(SCAN_CHAINS) ff $::env(SCAN_LINK_SKEW) $::env(SCAN_LATE_COST) $::env(SCAN_LEAF_COST) \
  $::env(STAGE_DIR)/scan_order
estimate_parasitics -placement

# Setup at SS first, then hold over both corners. The hold margin covers the
# difference between this estimate and extracted wires, and the few ps that
# flat timing at the top loses against the block alone.
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# With MACRO_HOLD_AT_ROUTE set, the SRAMs' data inputs are left to the repair
# at global route. Here their clock wires are estimated up to 35 ps late at
# FF against the extracted wires (20 ps at global route), so each input
# would be padded for hold it does not need. The exception is taken back
# right after the repair, and later stages read the constraints afresh.
set macro_inputs {}
if {[info exists ::env(MACRO_HOLD_AT_ROUTE)] && $::env(MACRO_HOLD_AT_ROUTE)} {
  set macro_inputs [macro_data_inputs $::env(MACRO_CLOCK_PINS)]
  puts "cts: hold of [llength $macro_inputs] SRAM data inputs left to global route"
  set_false_path -hold -to $macro_inputs
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[llength $macro_inputs]} {
  unset_path_exceptions -hold -to $macro_inputs
}
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_corners 6_cts
report_clock_tree 6_cts clk_core
save_stage 6_cts
