# Leakage recovery on the routed database: SLVT and LVT cells to a higher threshold where timing has room

foreach name {LEAKAGE_SETUP_MARGIN LEAKAGE_MAX_SLEW HOLD_MARGIN CORNERS STAGE_IN} {
  if {![info exists ::env($name)]} { error "leakage: $name is not set" }
}
foreach corner {ss tt ff} {
  if {$corner ni $::env(CORNERS)} { error "leakage: CORNERS ($::env(CORNERS)) has no $corner" }
}
if {![file exists $::env(STAGE_IN)]} { error "leakage: no database $::env(STAGE_IN)" }
set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set max_slew $::env(LEAKAGE_MAX_SLEW)

source $::env(FLOW_COMMON)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
# Margins that a part keeps beyond the constraints while cells move to
# higher thresholds (MARGIN_SCRIPTS), so that no swap spends them
if {[info exists ::env(MARGIN_SCRIPTS)]} {
  foreach script $::env(MARGIN_SCRIPTS) { source $script }
}
set_propagated_clock [all_clocks]

# Worst slew over a list of pins
proc pin_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# Threshold flavour of a standard cell, empty for macros and physical cells
proc cell_flavour {inst} {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} { return "" }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "leakage: no threshold flavour in [$master getName] of [$inst getName]"
  }
  return $flavour
}

proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [cell_flavour $inst]
    if {$flavour ne ""} { dict incr counts $flavour }
  }
  return $counts
}

# Leakage in watts of each group of report_power at one scene
proc leakage_power {scene} {
  sta::with_output_to_variable text { report_power -scene $scene -digits 4 }
  set values {}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+\\S+" $text -> value]
        || ![string is double -strict $value]} {
      error "leakage: no leakage of $group in the power report at $scene"
    }
    dict set values $group $value
  }
  return $values
}

proc liberty_temperature {file} {
  set channel [open $file rb]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set head [read $channel 20000]
  close $channel
  if {![regexp {nom_temperature\s*:\s*([-+0-9.eE]+)} $head -> temperature]} {
    error "leakage: no nom_temperature in the header of $file"
  }
  return $temperature
}

# Worst setup and hold slack over a list of pins
proc pin_slacks {pins} {
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

proc higher_flavour {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base flavour]} { return "" }
  set next ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
  if {[[ord::get_db] findMaster $next] eq "NULL" || [get_lib_cells -quiet */$next] eq ""} { return "" }
  # The scan flops match SDF* of the kit's list, which keeps repair from adding
  # them. A pattern that the present cell matches too is no reason to stay.
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $next] && ![string match $pattern $master_name]} { return "" }
  }
  return $next
}

# Clock gates, and cells other than registers with a pin on a clock net,
# make up the clock network
proc on_clock_network {inst} {
  set cell [sta::find_instance [$inst getName]]
  if {[get_property $cell is_clock_gate]} { return 1 }
  set register [get_property $cell is_sequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {!$register || [$iterm isOutputSignal]} { return 1 }
  }
  return 0
}

# Before the swaps
report_corners 7_leakage_before
set worst_before [list [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
set counts_before [flavour_counts]
set leakage_before [dict create]
foreach corner {tt ss} {
  dict set leakage_before $corner [leakage_power $corner]
}

# Candidates, most setup slack first. Each carries its own pins and the
# drivers of its inputs, whose other loads see the change of input capacitance.
set start [clock milliseconds]
set candidates {}
set held [dict create clock 0 dont_touch 0 top_flavour 0 short 0]
foreach inst [$block getInsts] {
  if {[cell_flavour $inst] ni {SL L}} continue
  if {[$inst isDoNotTouch]} {
    dict incr held dont_touch
    continue
  }
  if {[on_clock_network $inst]} {
    dict incr held clock
    continue
  }
  if {[higher_flavour [[$inst getMaster] getName]] eq ""} {
    dict incr held top_flavour
    continue
  }
  set name [$inst getName]
  set cell [sta::find_instance $name]
  set pins [get_pins -of_objects $cell]
  lassign [pin_slacks $pins] setup hold
  if {$setup < $setup_margin} {
    dict incr held short
    continue
  }
  set drivers {}
  set driven $pins
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin direction] eq "input"} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers $driver
      }
    } else {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend driven $load
      }
    }
  }
  lappend candidates [list $setup $name $cell $pins $drivers $driven]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "leakage: [llength $candidates] candidates, held back [dict get $held clock] clock cells,\
  [dict get $held dont_touch] dont_touch cells, [dict get $held top_flavour] without a usable higher flavour,\
  [dict get $held short] under the margin"

# Each candidate goes up one threshold at a time while its own pins keep the
# setup margin and the hold margin (or the hold slack they had, if less), its
# drivers lose nothing below the margins, and no pin of its nets goes over the
# slew aim (or over its present slew, if that is higher). A weaker driver on
# a long wire to a bank input once took a pin 86 ps over the 320 ps limit at
# sign-off. A step that fails is taken back.
set swaps [dict create SL_L 0 L_R 0 undone 0]
set undone_by [dict create setup 0 hold 0 driver_setup 0 driver_hold 0 slew 0]
set swap_file [open $reports/7_leakage.swaps.tsv w]
puts $swap_file "instance\tfrom\tto"
foreach candidate $candidates {
  lassign $candidate slack name cell pins drivers driven
  set inst [$block findInst $name]
  set slew_floor [expr {max($max_slew, [pin_slew $driven])}]
  set original [[$inst getMaster] getName]
  lassign [pin_slacks $pins] own_setup own_hold
  lassign [pin_slacks $drivers] driver_setup driver_hold
  set own_hold_floor [expr {min($hold_margin, $own_hold)}]
  set driver_setup_floor [expr {min($setup_margin, $driver_setup) - 0.01}]
  set driver_hold_floor [expr {min($hold_margin, $driver_hold) - 0.01}]
  while {[set next [higher_flavour [set current [[$inst getMaster] getName]]]] ne ""} {
    replace_cell $cell $next
    lassign [pin_slacks $pins] own_setup own_hold
    lassign [pin_slacks $drivers] driver_setup driver_hold
    set failed {}
    if {$own_setup < $setup_margin} { lappend failed setup }
    if {$own_hold < $own_hold_floor} { lappend failed hold }
    if {$driver_setup < $driver_setup_floor} { lappend failed driver_setup }
    if {$driver_hold < $driver_hold_floor} { lappend failed driver_hold }
    if {[pin_slew $driven] > $slew_floor} { lappend failed slew }
    if {[llength $failed]} {
      replace_cell $cell $current
      dict incr swaps undone
      dict incr undone_by [lindex $failed 0]
      break
    }
    regexp {_ASAP7_75t_(SL|L)$} $current -> flavour
    dict incr swaps [expr {$flavour eq "SL" ? "SL_L" : "L_R"}]
  }
  set final [[$inst getMaster] getName]
  if {$final ne $original} {
    puts $swap_file "$name\t$original\t$final"
  }
}

# With FLOP_SPEEDUP_SLACK set, registers whose output paths keep less setup
# slack than it at SS go down to SLVT, one at a time, where that improves
# their own setup and keeps the hold of every path out of them at the hold
# margin (or at what it was, if less). A register's clock-to-output is the one
# part of such a path that the repairs above leave as synthesis chose it.
set speedups 0
if {[info exists ::env(FLOP_SPEEDUP_SLACK)] && $::env(FLOP_SPEEDUP_SLACK) ne ""} {
  set limit $::env(FLOP_SPEEDUP_SLACK)
  set flops {}
  foreach inst [$block getInsts] {
    if {[cell_flavour $inst] ni {R L} || [$inst isDoNotTouch]} continue
    set cell [sta::find_instance [$inst getName]]
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} continue
    set slack [lindex [pin_slacks $outputs] 0]
    if {$slack < $limit} { lappend flops [list $slack [$inst getName] $cell $outputs] }
  }
  foreach entry [lsort -real -index 0 $flops] {
    lassign $entry slack name cell outputs
    set inst [$block findInst $name]
    set current [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(R|L)$} $current {_ASAP7_75t_SL} next
    if {[[ord::get_db] findMaster $next] eq "NULL" || [get_lib_cells -quiet */$next] eq ""} continue
    lassign [pin_slacks $outputs] setup_before hold_before
    set pins [get_pins -of_objects $cell]
    set own_setup_before [lindex [pin_slacks $pins] 0]
    replace_cell $cell $next
    lassign [pin_slacks $outputs] setup_after hold_after
    set own_setup_after [lindex [pin_slacks $pins] 0]
    if {$setup_after <= $setup_before || $own_setup_after < min($own_setup_before, $setup_after)
        || $hold_after < min($hold_margin, $hold_before)} {
      replace_cell $cell $current
      continue
    }
    incr speedups
    puts $swap_file "$name\t$current\t$next"
  }
  puts "leakage: $speedups of [llength $flops] registers under $limit ps of setup slack went to SLVT"
}
close $swap_file
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "leakage: %d SL to L, %d L to R, %d steps taken back, %.1f s" \
  [dict get $swaps SL_L] [dict get $swaps L_R] [dict get $swaps undone] $seconds]

# Timing again on wires extracted with the new cells, and the port budgets
# against the new clock arrivals
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 7_leakage
report_corners 7_leakage

set counts_after [flavour_counts]
set worst_after [list [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
set out [open $reports/7_leakage.vt.rpt w]
puts $out "flavour\tbefore\tafter"
foreach flavour {SL L R} {
  puts $out "$flavour\t[dict get $counts_before $flavour]\t[dict get $counts_after $flavour]"
}
foreach {label counts} [list before $counts_before after $counts_after] {
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts $out [format "slvt_share_%s\t%.2f%%" $label [expr {100.0 * [dict get $counts SL] / $total}]]
}
puts $out "swaps_sl_to_l\t[dict get $swaps SL_L]"
puts $out "swaps_l_to_r\t[dict get $swaps L_R]"
puts $out "steps_taken_back\t[dict get $swaps undone]"
dict for {check count} $undone_by {
  puts $out "taken_back_for_$check\t$count"
}
puts $out "held_clock\t[dict get $held clock]"
puts $out "held_dont_touch\t[dict get $held dont_touch]"
puts $out "held_no_higher_flavour\t[dict get $held top_flavour]"
puts $out "held_under_margin\t[dict get $held short]"
puts $out "registers_to_slvt\t$speedups"
puts $out "setup_margin\t$setup_margin"
puts $out "hold_margin\t$hold_margin"
puts $out [format "swap_seconds\t%.1f" $seconds]
puts $out [format "worst_setup_ss\t%.2f\t%.2f" {*}[lmap pair [list $worst_before $worst_after] {lindex $pair 0}]]
puts $out [format "worst_hold_ff\t%.2f\t%.2f" {*}[lmap pair [list $worst_before $worst_after] {lindex $pair 1}]]
close $out

# Leakage by scene. The macros have one view, so their share is the same at
# every scene.
set temperatures {}
foreach lib $::env(CELL_LIBS_SS) {
  lappend temperatures [liberty_temperature $lib]
}
set temperatures [lsort -unique -real $temperatures]
set out [open $reports/7_leakage.power.rpt w]
puts $out "# SS cell libraries at nom_temperature [join $temperatures {, }] C"
foreach temperature $temperatures {
  if {$temperature != 100} {
    puts $out "# SS cell libraries at $temperature C, not at 100 C"
    puts "leakage: SS cell libraries at $temperature C, not at 100 C"
  }
}
puts $out "scene\tgroup\tbefore_W\tafter_W\tchange"
foreach corner {tt ss} {
  set after [leakage_power $corner]
  foreach group {Sequential Combinational Clock Macro Total} {
    set old [dict get $leakage_before $corner $group]
    set new [dict get $after $group]
    set change [expr {$old > 0 ? [format %+.1f%% [expr {100.0 * ($new - $old) / $old}]] : "-"}]
    puts $out [format "%s\t%s\t%.4e\t%.4e\t%s" $corner $group $old $new $change]
  }
  set old [expr {[dict get $leakage_before $corner Total] - [dict get $leakage_before $corner Macro]}]
  set new [expr {[dict get $after Total] - [dict get $after Macro]}]
  puts $out [format "%s\tcells\t%.4e\t%.4e\t%+.1f%%" $corner $old $new [expr {100.0 * ($new - $old) / $old}]]
}
close $out

# The final stage writes its database ahead of extraction, which can drop the
# router's patches. On both levels the database after extraction matched the
# one before it byte for byte, so this stage saves after its timing.
save_stage 7_leakage
