# Timing study of a routed layout under another clock: the worst path of each
# class of path, one corner and one level a session.
#
# LEVEL=lane times the lane alone (its netlist, its SPEF, its SDC); LEVEL=flat
# times both levels in one netlist, the lane's netlist and SPEF under each lane
# instance. Each class is a report_checks with its own -from, -through or -to;
# the table classes.tsv gives the class, its worst slack and its two ends, and
# paths/CLASS.rpt the full path. A class that matches no path is written as
# "none" and fails the run, so a renamed register can't pass unseen.

proc env_value {name} {
  if {![info exists ::env($name)]} { error "study: $name is not set" }
  return $::env($name)
}
proc need_file {path} {
  if {![file readable $path]} { puts "STUDY missing $path"; exit 1 }
  return $path
}

set_thread_count [env_value FLOW_THREADS]
set out [env_value STAGE_DIR]
file mkdir $out/paths
set level [env_value LEVEL]

foreach lib [env_value LIBS] { read_liberty [need_file $lib] }
read_verilog [need_file [env_value LANE_NETLIST]]
if {$level eq "flat"} {
  read_verilog [need_file [env_value TOP_NETLIST]]
  link_design handsaw_dce
  set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  foreach lane $lanes { read_spef -path $lane [need_file [env_value LANE_SPEF]] }
  read_spef [need_file [env_value TOP_SPEF]]
} else {
  link_design dce_lane
  set lanes {}
  read_spef [need_file [env_value LANE_SPEF]]
}
set ::clock_tree_built 1
read_sdc [need_file [env_value SDC]]
set_propagated_clock [all_clocks]

# Register data pins whose instance name starts with one of the prefixes
proc register_pins {prefixes} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    foreach prefix $prefixes {
      if {[string match $prefix $name]} { lappend pins $pin; break }
    }
  }
  return $pins
}
proc register_clock_pins {prefixes} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    foreach prefix $prefixes {
      if {[string match $prefix $name]} { lappend pins $pin; break }
    }
  }
  return $pins
}

set table [open $out/classes.tsv w]
puts $table "class\tslack_ps\tstartpoint\tendpoint"
set missing 0
# $args: report_checks options that pick the class
proc study_class {name args} {
  global table out missing
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts $table "$name\tnone\t\t"
    puts "STUDY none $name"
    incr missing
    return
  }
  set path [lindex $paths 0]
  set slack [format %.1f [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table "$name\t$slack\t$start\t$end"
  sta::with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1 -digits 1 -fields {slew cap fanout} {*}$args
  }
  set handle [open $out/paths/$name.rpt w]
  puts $handle $text
  close $handle
  puts "STUDY $name $slack"
}

if {$level eq "lane"} {
  set regs [all_registers -data_pins]
  study_class reg_all -from [all_registers -clock_pins] -to $regs
  study_class reg_multiplier -from [all_registers -clock_pins] -to [register_pins {u_multiplier.*}]
  study_class reg_cordic -from [all_registers -clock_pins] -to [register_pins {u_cordic.*}]
  study_class reg_fit_divider -from [all_registers -clock_pins] -to [register_pins {u_phase_fit.*}]
  study_class reg_sequencer -from [all_registers -clock_pins] -to [register_pins {u_sequencer.*}]
  study_class reg_control -from [all_registers -clock_pins] -to [register_pins {u_control.*}]
  study_class port_scan_out -to [get_ports scan_out*]
  study_class port_xbar_out -to [get_ports -filter "direction == output" xbar_*]
  study_class port_xbar_in -from [get_ports -filter "direction == input" xbar_*]
  study_class port_pix_in -from [get_ports -filter "direction == input" pix_*]
  study_class port_pix_out -to [get_ports -filter "direction == output" pix_*]
  study_class port_diff_in -from [get_ports -filter "direction == input" diff_*]
  study_class port_diff_out -to [get_ports -filter "direction == output" diff_*]
} else {
  set lane_out {}
  set lane_in {}
  foreach lane $lanes {
    foreach pin [get_pins $lane/xbar_*] {
      if {[get_property $pin direction] eq "output"} { lappend lane_out $pin } else { lappend lane_in $pin }
    }
  }
  set top_regs [register_pins {u_[a-km-z]*}]
  set top_clocks [register_clock_pins {u_[a-km-z]*}]
  study_class flat_all
  study_class flat_lane_to_hub -through $lane_out
  study_class flat_hub_to_lane -through $lane_in
  study_class flat_scan_out -to [get_ports scan_out*]
  study_class top_reg_core -from $top_clocks -to $top_regs
  study_class top_tiles_out -to [register_pins {u_difference_collect.tiles_out*}]
  study_class top_tiles_out_read -from [register_clock_pins {u_difference_collect.tiles_out*}]
  study_class top_m_spec_tready -from [get_ports m_spec_tready]
  study_class reg_clock_to -to [get_clocks clk_reg]
  study_class reg_clock_from -from [get_clocks clk_reg]
  study_class top_ports_in -from [all_inputs -no_clocks] -to $top_regs
  study_class top_ports_out -from $top_clocks -to [all_outputs]
}
close $table

# The lanes' registers against the top's: mean clock arrival of each lane's
# registers, and of the top's own, at this corner
if {$level eq "flat"} {
  set arrivals [open $out/lane_clocks.tsv w]
  puts $arrivals "group\tregisters\tmean_arrival_ps"
  proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      sta::with_output_to_variable text { report_arrival -digits 2 $pin }
      if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
      }
    }
    list $count [expr {$count ? $sum / $count : 0.0}]
  }
  lassign [mean_arrival $top_clocks] count mean
  puts $arrivals [format "top\t%d\t%.1f" $count $mean]
  foreach lane $lanes {
    lassign [mean_arrival [register_clock_pins [list $lane/*]]] count lane_mean
    puts $arrivals [format "%s\t%d\t%.1f\t%+.1f" $lane $count $lane_mean [expr {$lane_mean - $mean}]]
  }
  close $arrivals
}
puts "STUDY done $missing"
exit [expr {$missing ? 1 : 0}]
