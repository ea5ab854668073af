# Top clock tree, port buffers, then setup repair at SS and hold repair at SS and FF

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/clock.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/spares.tcl
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_IN)
foreach hook $::env(STAGE_HOOKS) { source $hook }

set_wire_rc -signal -layers $::env(SIGNAL_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
estimate_parasitics -placement

# Port buffers. buffer_ports skips inputs under case analysis and left
# s_axil_aresetn bare as well, so the rest get one by hand.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
buffer_bare_inputs $::env(PORT_BUFFER)
pull_off_lanes
hold_port_buffers
report_port_buffers

# Scan outputs of the lanes. Each wire runs from a lane pin at the band's edge
# to the south edge, up to 310 um for the upper lanes, so it gets a repeater
# beside the lane pin as well as the port buffer.
buffer_lane_scan_outputs $::env(PORT_BUFFER)

# Tree on the registers alone. The banks' and lanes' clock pins come off
# first and go on buffers of their own once the tree is timed. Left on, the
# lanes were balanced by their views' insertion delay, which pulled the top's
# registers out to 440 ps at SS.
set detached [detach_macro_clocks {clk}]
set bank_clocks {}
set lane_clocks {}
foreach entry $detached {
  if {[[[[lindex $entry 0] getInst] getMaster] getName] eq $::env(LANE_MASTER)} {
    lappend lane_clocks $entry
  } else {
    lappend bank_clocks $entry
  }
}

set spare_clocks [spare_detach_clocks]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -no_inverters -no_gate_clones
spare_attach_clocks $spare_clocks
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

# Port budgets now follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lanes lead the top's registers by their own insertion delay, so that their
# registers meet the top's. The banks' SRAMs lead by BANK_CLOCK_LEAD, which
# covers their 50 ps hold at the request side while the read side keeps its
# access time as hold margin.
# LANE_CLOCK_EARLY, where set, brings the lanes' registers that many ps
# ahead of the top's, for the lane-to-hub crossbar stage.
set lane_early [expr {[info exists ::env(LANE_CLOCK_EARLY)] && $::env(LANE_CLOCK_EARLY) ne "" ? $::env(LANE_CLOCK_EARLY) : 0}]
set leads [dict create $::env(LANE_MASTER) [expr {[dict get [lane_insertion $::env(LANE_CLOCK_ARRIVALS)] ss] + $lane_early}] \
  $::env(BANK_MASTER) $::env(BANK_CLOCK_LEAD)]
attach_timed_clocks [concat $lane_clocks $bank_clocks] $::env(MACRO_CLOCK_BUFFER) ss $::env(MACRO_CLOCK_WIRE_DELAY) $leads

# The macros were timed against the tree as it stands, so the repairs below
# keep its cells.
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lappend tree_cells [[$driver getInst] getName] }
}
set_dont_touch [get_cells $tree_cells]
puts "clock: [llength $tree_cells] tree cells held"

global_connect
detailed_placement
estimate_parasitics -placement
report_lane_clocks $::env(STAGE_DIR)/reports/6_cts.lane_clocks.rpt

# With GATE_BALANCE_LIMIT set, gated branches that come more than that many
# ps after the registers' mean at SS move up the tree
if {[info exists ::env(GATE_BALANCE_LIMIT)] && $::env(GATE_BALANCE_LIMIT) ne ""} {
  balance_late_gates [lindex $detached 0 1] ss $::env(GATE_BALANCE_LIMIT) $::env(MACRO_CLOCK_WIRE_DELAY)
}

# Scan order of the top's own chains on the tree's leaves, ahead of hold repair
scan_restitch $::env(SCAN_CHAINS) ff $::env(SCAN_LINK_SKEW) $::env(SCAN_LATE_COST) $::env(SCAN_LEAF_COST) \
  $::env(STAGE_DIR)/scan_order
estimate_parasitics -placement

# Setup at SS first, then hold over both corners. The banks' SRAMs ask for
# 50 ps of hold at their inputs, which the hold repair pads from the request
# registers in each pair channel.
repair_mode_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_corners 6_cts
report_clock_tree 6_cts clk_core
report_lane_clocks $::env(STAGE_DIR)/reports/6_cts.lane_clocks.rpt
report_register_clock $::env(STAGE_DIR)/reports/6_cts.register_clock.rpt
save_stage 6_cts
