# Lane electrical and setup repair and detailed placement, timed at SS with ideal clocks

source $::env(FLOW_COMMON)/setup.tcl
load_stage $::env(STAGE_IN)

# Wire estimate on the layers that carry most of the lane's short signal nets
set_wire_rc -signal -layers $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

# Port buffers, so that every port meets a buffer and not logic. buffer_ports
# passes over the clock and the ports held by case analysis (scan_en and
# test_mode), which get theirs from insert_buffer.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND CLOCK} || [$port getName] eq "clk"} continue
  set net [$port getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer
    puts "place: buffer on [$port getName]"
  }
}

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
