# Mean clock arrival at the top's port registers at one corner: the core
# clock at the registers that take or drive a core-clock port, and the
# register clock at those that take or drive an AXI4-Lite port. Both levels
# are linked flat, each on its own sign-off parasitics, as flat timing links
# them, and the arrivals count from the block's clk pin. The integration
# notes' Clocks figures come from here.

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "PORTCLOCKS missing setting $name"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "PORTCLOCKS missing $path"
    exit 1
  }
  return $path
}

set_thread_count [setting FLOW_THREADS]
set out [setting STAGE_DIR]
set corner [setting CORNER]

foreach lib [setting LIBS] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [setting LANE_NETLIST]]
read_verilog [need_file [setting TOP_NETLIST]]
link_design handsaw_dce
foreach lane [setting LANE_INSTANCES] {
  read_spef -path $lane [need_file [setting LANE_SPEF]]
}
read_spef [need_file [setting TOP_SPEF]]
set ::clock_tree_built 1
read_sdc [need_file [setting SDC]]
set_propagated_clock [all_clocks]

# Registers that take an input port or drive an output port
set port_cells {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# Clock arrival at a register's clock pin, midway between early and late
proc arrival {pin clock} {
  sta::with_output_to_variable text { report_arrival -digits 2 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set report [open $out/port_clocks.txt w]
puts $report "clock\tcorner\tregisters\tmean_ps\tmin_ps\tmax_ps\tlargest_distance_ps"
# The register clock is generated from the core clock, so the core clock's
# registers leave out those of the register clock
set register_clock_cells {}
foreach pin [all_registers -clock clk_reg -rise_clock clk_reg -edge_triggered -clock_pins] {
  dict set register_clock_cells [get_full_name [$pin instance]] 1
}
set failed 0
foreach clock {clk_core clk_reg} {
  set times {}
  set unread 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [$pin instance]]
    if {![dict exists $port_cells $cell]} continue
    if {$clock eq "clk_core" && [dict exists $register_clock_cells $cell]} continue
    set time [arrival $pin $clock]
    if {$time eq ""} {
      incr unread
      continue
    }
    lappend times $time
  }
  if {$unread || ![llength $times]} {
    puts "PORTCLOCKS $clock: [llength $times] arrivals read, $unread unread"
    set failed 1
    continue
  }
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  set mean [expr {$sum / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set distance [expr {max($high - $mean, $mean - $low)}]
  set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $corner [llength $times] $mean $low $high $distance]
  puts $report $line
  puts "PORTCLOCKS $line"
}
close $report
if {$failed} {
  exit 1
}
puts "PORTCLOCKS done"
