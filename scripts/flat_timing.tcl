# Flat timing of the chip at one corner and one mode, both levels in one netlist
#
# The top's netlist is linked with the lane's netlist under each lane instance,
# and each level's parasitics are read under its own path. With FLAT_STEP set
# to estimate, the script instead writes one level's placement estimate as SPEF,
# which stands in for extraction until the routed data exist.

proc env_list {name} {
  if {![info exists ::env($name)]} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLAT missing $path"
    exit 1
  }
  return $path
}

set_thread_count [env_list FLOW_THREADS]
set out [env_list STAGE_DIR]
file mkdir $out

# Placement estimate of one level
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "estimate"} {
  foreach lef [env_list LEFS] {
    read_lef [need_file $lef]
  }
  foreach lib [env_list LIBS] {
    read_liberty [need_file $lib]
  }
  read_def [need_file [env_list DEF]]
  source [env_list PLATFORM_DIR]/setRC.tcl
  estimate_parasitics -placement -spef_file [env_list SPEF_OUT]
  puts "FLAT estimate written [env_list SPEF_OUT]"
  exit 0
}

# Cells of one corner, no LEF, so that the link comes from Liberty alone
foreach lib [env_list LIBS] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [env_list LANE_NETLIST]]
read_verilog [need_file [env_list TOP_NETLIST]]
link_design handsaw_dce

# Physical cells (taps, fillers) have no timing view and stay empty boxes.
# Any other cell without one is a failure.
set unlinked 0
foreach cell [get_cells -hierarchical -quiet *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[catch {get_property $cell liberty_cell} lib_cell] || $lib_cell eq ""} {
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern [env_list PHYSICAL_CELLS] {
      if {[string match $pattern $master]} { set physical 1 }
    }
    if {!$physical} {
      if {$unlinked < 10} { puts "FLAT no timing view for [get_full_name $cell] ($master)" }
      incr unlinked
    }
  }
}
if {$unlinked} {
  puts "FLAT unlinked $unlinked"
  exit 1
}

set lanes [env_list LANE_INSTANCES]
set linked 0
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "dce_lane"} {
    puts "FLAT unlinked: $lane is not an instance of dce_lane"
    exit 1
  }
  incr linked
}
set leaf_count [llength [get_cells -hierarchical -quiet *]]
puts "FLAT lanes $linked"
puts "FLAT cells $leaf_count"

# Parasitics, lanes under their instance paths
foreach lane $lanes {
  read_spef -path $lane [need_file [env_list LANE_SPEF]]
  puts "FLAT spef $lane"
}
read_spef [need_file [env_list TOP_SPEF]]
puts "FLAT spef top"

# Routed data carry the clock trees; placed data time ideal clocks. With the
# trees built the SDC takes its port delays from the mean clock arrival at the
# port registers, as sign-off reads it.
if {[env_list PROPAGATED_CLOCKS]} {
  set ::clock_tree_built 1
}
read_sdc [need_file [env_list SDC]]
if {[env_list PROPAGATED_CLOCKS]} {
  set_propagated_clock [all_clocks]
}

set drivers 0
foreach pin [get_pins -hierarchical -quiet *] {
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
    incr drivers
  }
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input"} {
    incr drivers
  }
}
puts "FLAT drivers $drivers"
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
check_setup -verbose > $out/check_setup.rpt

set check [env_list CHECK]
if {$check eq "setup"} {
  set side max
} else {
  set side min
}
report_checks -path_delay $side -sort_by_slack -group_path_count 1 -digits 1 > $out/worst.rpt
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $out/paths.rpt

# Worst paths out of the lanes into the top, and from the top into the lanes
set lane_outputs {}
set lane_inputs {}
foreach lane $lanes {
  foreach pin [get_pins -quiet $lane/xbar_*] {
    if {[get_property $pin direction] eq "output"} { lappend lane_outputs $pin } else { lappend lane_inputs $pin }
  }
}
if {![llength $lane_outputs] || ![llength $lane_inputs]} {
  puts "FLAT no crossbar pins on the lanes"
  exit 1
}
report_checks -path_delay $side -through $lane_outputs -digits 1 > $out/lane_to_hub.rpt
report_checks -path_delay $side -through $lane_inputs -digits 1 > $out/hub_to_lane.rpt
report_tns -$side -digits 1 > $out/slack.rpt
report_worst_slack -$side -digits 1 >> $out/slack.rpt
puts "FLAT worst_slack [format %.1f [sta::worst_slack -$side]]"
puts "FLAT tns [format %.1f [sta::total_negative_slack -$side]]"
puts "FLAT done $check"
