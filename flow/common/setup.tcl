# Views, threads and parasitics shared by every stage

set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# Stages after the clock tree time several corners at once. CORNERS names them
# (ss ff), and CELL_LIBS_SS, CELL_LIBS_FF and so on give each corner's cells.
# The macros have one view, which every corner reads.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib [concat $::env(CELL_LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc load_stage {db} {
  read_db $db
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  set out $::env(STAGE_DIR)
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
}

proc report_stage {name} {
  set reports $::env(STAGE_DIR)/reports
  file mkdir $reports
  report_worst_slack -max -digits 1 > $reports/$name.wns.rpt
  report_tns -digits 1 >> $reports/$name.wns.rpt
  report_worst_slack -min -digits 1 >> $reports/$name.wns.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$name.paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
  check_setup -verbose > $reports/$name.check_setup.rpt
  report_design_area > $reports/$name.area.rpt
}

# Worst setup and hold slack and total negative slack at each corner
proc report_corners {name} {
  set out [open $::env(STAGE_DIR)/reports/$name.corners.rpt w]
  puts $out "corner\tsetup_wns\tsetup_tns\thold_wns\thold_tns"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  close $out
}
