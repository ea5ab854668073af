# Helpers of the top's stages: lanes and band, port buffers, bank and lane clocks

proc lane_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 4} { error "expected four lanes, found [llength $boxes]" }
  return $boxes
}

# The band between the lower and upper lanes holds every row of the top
proc band_limits {} {
  set low 0
  set high 1e12
  foreach box [lane_boxes] {
    if {[$box yMin] == 0} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  list $low $high
}

# New cells beside a port on the south or north edge land over a lane or a
# lane channel, where there are no rows. They are moved into the band at the
# same x before legalization, which would otherwise carry them up to 100 um
# in any direction.
proc pull_off_lanes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [band_limits] low high
  set margin [expr {round(1.5 * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {$y < $low} {
      $inst setLocation $x [expr {$low + $margin}]
    } elseif {$y + $height > $high} {
      $inst setLocation $x [expr {$high - $margin - $height}]
    } else {
      continue
    }
    incr moved
  }
  puts "ports: $moved cells moved from the lanes and channels into the band"
}

# Slew and load repair. The constraints hold scan_en and test_mode at 0, so
# the timer takes their trees for constants and leaves their slew alone, and
# sign-off then found 26 of their pins over 320 ps at SS. Their case analysis
# is lifted for this repair and the constraints are read again after it.
proc repair_mode_nets {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc is_buffer_cell {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# One buffer behind an input port, for ports that buffer_ports leaves out
proc buffer_port_net {port cell} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer_cell [[lindex $loads 0] getInst]]} {
    return
  }
  insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# Inputs that buffer_ports leaves out: those under case analysis (scan_en,
# test_mode) and the asynchronous register-domain reset
proc buffer_bare_inputs {cell} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term getName] eq "clk" || [llength [[$term getNet] getITerms]] == 0} continue
    buffer_port_net [$term getName] $cell
  }
}

# Setup repair took the buffer off s_pix_tvalid, so every port's own buffer
# is held once placed
proc hold_port_buffers {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getNet] eq "NULL"} continue
    set cells [lmap iterm [[$term getNet] getITerms] { $iterm getInst }]
    if {[llength $cells] == 1 && [is_buffer_cell [lindex $cells 0]]} {
      lappend names [[lindex $cells 0] getName]
    }
  }
  set_dont_touch [get_cells $names]
  puts "ports: [llength $names] port buffers held"
}

# A port counts as buffered when its net has exactly one buffer on it
proc report_port_buffers {} {
  set file [file join $::env(STAGE_DIR) reports 6_cts.ports.rpt]
  file mkdir [file dirname $file]
  set out [open $file w]
  set bare 0
  set count 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND CLOCK}} continue
    set name [$term getName]
    if {$name eq "clk"} continue
    incr count
    set cells [lmap iterm [[$term getNet] getITerms] { $iterm getInst }]
    if {[llength $cells] != 1 || ![is_buffer_cell [lindex $cells 0]]} {
      puts $out "unbuffered\t$name\t[llength $cells] cells"
      incr bare
    }
  }
  puts $out "ports\t$count\tunbuffered\t$bare"
  close $out
  puts "ports: $count ports, $bare without a buffer of their own"
}

# A repeater beside each lane pin that drives a scan_out port, unless one
# stands there already
proc buffer_lane_scan_outputs {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [band_limits] low high
  set count 0
  foreach term [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$term getName] -> chain] || $chain < 4} continue
    set net [$term getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "scan_out\[$chain\]: no driver" }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} break
      if {![is_buffer_cell $inst]} { error "scan_out\[$chain\]: [$inst getName] is no buffer" }
      set net [[$inst findITerm A] getNet]
    }
    lassign [$driver getAvgXY] found x y
    set near 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] bx by
      if {abs($bx - $x) + abs($by - $y) < 10 * $dbu} { set near 1 }
    }
    if {$near} continue
    set y [expr {$y < ($low + $high) / 2 ? $low + 2 * $dbu : $high - 3 * $dbu}]
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name scan_out_repeater_$chain -net_name scan_out_lane_$chain
    incr count
  }
  puts "ports: $count lane scan outputs given a repeater at the lane pin"
}

# Mean register latency of the lane at each scene, from its own clock report
proc lane_insertion {file} {
  set sums {}
  set counts {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] kind pin scene early late
    if {$kind eq "macro"} continue
    dict incr counts $scene
    if {![dict exists $sums $scene]} { dict set sums $scene 0.0 }
    dict set sums $scene [expr {[dict get $sums $scene] + ($early + $late) / 2}]
  }
  close $handle
  dict map {scene sum} $sums { expr {$sum / [dict get $counts $scene]} }
}

# Each lane clock pin against the top's registers. Balanced when the top's
# mean minus the pin's arrival equals the lane's own insertion delay.
proc report_lane_clocks {file} {
  set insertion [lane_insertion $::env(LANE_CLOCK_ARRIVALS)]
  set out [open $file w]
  puts $out "lane\tscene\tpin_arrival\ttop_mean\tlane_insertion\tlane_registers_minus_top"
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(LANE_MASTER)"] -filter "name == clk"] {
    foreach scene [sta::scenes] {
      set name [$scene name]
      set corner [string toupper $name]
      sta::with_output_to_variable text { report_arrival -scene $name -digits 2 $pin }
      if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} continue
      set arrival [expr {($early + $late) / 2}]
      set mean [mean_clock_arrival clk_core $name]
      set lane [expr {[dict exists $insertion $name] ? [dict get $insertion $name] : 0.0}]
      puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%+.1f" [get_full_name [$pin instance]] $name \
        $arrival $mean $lane [expr {$arrival + $lane - $mean}]]
    }
  }
  close $out
}

proc clock_arrival_at {pin scene} {
  sta::with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# Place of a macro clock buffer: beside a bank's pin in its pair channel, or
# in the band beside a lane's pin
proc clock_buffer_place {iterm master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [band_limits] low high
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] getName] eq $::env(LANE_MASTER)} {
    set y [expr {$y < ($low + $high) / 2 ? $low + $dbu : $high - $dbu - [$master getHeight]}]
    return [list [expr {round($x)}] $y]
  }
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  list $x [expr {round($y) - [$master getHeight]}]
}

# Each macro clock pin gets a buffer of its own beside the pin, fed from the
# register tree's net whose arrival, plus the wire to the buffer, comes
# nearest to the mean register arrival less the macro's lead. Later passes
# correct the choice by what the one before measured, against the mean as it
# then stands.
proc attach_timed_clocks {detached buffer_cell scene wire_delay leads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set mean [mean_clock_arrival clk_core $scene]

  set candidates {}
  # The root's own net spans the die, and twelve more long branches on it
  # slowed every register by 125 ps, so the macros are fed from below it.
  dict for {net depth} [clock_tree_nets [lindex $detached 0 1]] {
    if {$depth < 2 || [string match clknet_macro_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin eq ""} continue
    set arrival [clock_arrival_at $pin $scene]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net $arrival $x $y]
  }

  # With LANE_CLOCK_ROOT_BUFFER set, each lane may also hang from a buffer of
  # its own on the root net, beside the tree's root buffer: one level earlier
  # than any register branch, without loading the root buffer's net with the
  # lanes' long wires. Only its own lane may take it.
  set lane_roots [dict create]
  if {[info exists ::env(LANE_CLOCK_ROOT_BUFFER)] && $::env(LANE_CLOCK_ROOT_BUFFER) ne ""} {
    set root_net [$block findNet [lindex $detached 0 1]]
    set root_buffer ""
    foreach iterm [$root_net getITerms] {
      if {![$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]]} { set root_buffer [$iterm getInst] }
    }
    if {$root_buffer eq ""} { error "clock: no tree buffer on [$root_net getName]" }
    set root_master [[ord::get_db] findMaster $::env(LANE_CLOCK_ROOT_BUFFER)]
    if {$root_master eq "NULL"} { error "clock: no cell $::env(LANE_CLOCK_ROOT_BUFFER)" }
    lassign [$root_buffer getLocation] rx ry
    set step [[$root_buffer getMaster] getWidth]
    foreach entry $detached {
      set inst [[lindex $entry 0] getInst]
      if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} continue
      set suffix [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
      set buffer [odb::dbInst_create $block $root_master clkbuf_lane_root_$suffix]
      set net [odb::dbNet_create $block clknet_lane_root_$suffix]
      $net setSigType CLOCK
      $buffer setLocation [expr {$rx + $step}] $ry
      set step [expr {$step + [$root_master getWidth]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      dict set lane_roots [$inst getName] $net
    }
    estimate_parasitics -placement
    dict for {lane net} $lane_roots {
      set driver [$net getFirstOutput]
      lassign [$driver getAvgXY] found x y
      set arrival [clock_arrival_at [get_pins [[$driver getInst] getName]/Y] $scene]
      lappend candidates [list $net $arrival $x $y]
      puts [format "clock: lane root buffer for %s beside %s, %.1f ps" $lane [$root_buffer getName] $arrival]
    }
  }

  # A gated macro is timed at its own clock pin, behind its gate
  set macros {}
  foreach entry $detached {
    set iterm [lindex $entry 0]
    set macro_pin [macro_entry_pin $entry]
    set name [[$macro_pin getInst] getName]
    set pin_name [[$macro_pin getMTerm] getName]
    set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$suffix]
    set net [odb::dbNet_create $block clknet_macro_$suffix]
    $net setSigType CLOCK
    lassign [clock_buffer_place $macro_pin $master] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_macro_gates [list $entry] $buffer
    set aim [expr {$mean - [dict get $leads [[[$macro_pin getInst] getMaster] getName]]}]
    lappend macros [list $name $buffer $x $y [get_pins $name/$pin_name] $aim]
  }

  # With MACRO_CLOCK_FEED_SHARE set, a tree net feeds at most that many
  # macros in a pass, so that the macros' long wires do not pile onto one
  # net and make it, and its registers, late
  set share ""
  if {[info exists ::env(MACRO_CLOCK_FEED_SHARE)] && $::env(MACRO_CLOCK_FEED_SHARE) ne ""} {
    set share $::env(MACRO_CLOCK_FEED_SHARE)
  }
  set correction [dict create]
  foreach pass {1 2 3} {
    set fed [dict create]
    foreach macro $macros {
      lassign $macro name buffer x y pin aim
      if {[dict exists $correction $name]} { set aim [expr {$aim - [dict get $correction $name]}] }
      set best ""
      set own_root [expr {[dict exists $lane_roots $name] ? [dict get $lane_roots $name] : ""}]
      set lane_root_nets [dict values $lane_roots]
      foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        if {$net in $lane_root_nets && $net ne $own_root} continue
        if {$share ne "" && [dict exists $fed $net] && [dict get $fed $net] >= $share} continue
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        set miss [expr {abs($arrival + $wire_delay * $distance - $aim)}]
        if {$best eq "" || $miss < $best_miss} {
          set best $net
          set best_miss $miss
        }
      }
      # A lane with a root buffer of its own always takes it: it is the
      # earliest feed, and the delay buffers below bring the lane to its aim
      if {$own_root ne ""} { set best $own_root }
      dict incr fed $best
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $best
    }
    estimate_parasitics -placement
    set shift [expr {[mean_clock_arrival clk_core $scene] - $mean}]
    foreach macro $macros {
      lassign $macro name buffer x y pin aim
      set aim [expr {$aim + $shift}]
      set error [expr {[clock_arrival_at $pin $scene] - $aim}]
      if {[dict exists $correction $name]} { set error [expr {$error + [dict get $correction $name]}] }
      dict set correction $name $error
      puts [format "clock: %s pass %d from %s, %+.1f ps from its aim of %.1f" $name $pass \
        [[[$buffer findITerm A] getNet] getName] [expr {[clock_arrival_at $pin $scene] - $aim}] $aim]
    }
  }

  # With MACRO_CLOCK_TRIALS set, each macro not on a root buffer of its own
  # then tries its present feed and that many more tree nets, those whose
  # arrival plus wire comes nearest its aim, each timed on the placed
  # estimate, and keeps the one that brings its clock nearest the aim. A late
  # clock counts in full and an early one by half, since the delay buffers
  # below take out what comes early. The passes above predict each net by its
  # driver's arrival and a wire delay per um, which for some far nets missed
  # by over 50 ps (r28 and the development build), so their choice swung from
  # pass to pass.
  if {[info exists ::env(MACRO_CLOCK_TRIALS)] && $::env(MACRO_CLOCK_TRIALS) ne ""} {
    set lane_root_nets [dict values $lane_roots]
    foreach macro $macros {
      lassign $macro name buffer x y pin aim
      if {[dict exists $lane_roots $name]} continue
      set input [$buffer findITerm A]
      set present [$input getNet]
      set fed [dict create]
      foreach other $macros {
        set other_buffer [lindex $other 1]
        if {$other_buffer ne $buffer} { dict incr fed [[$other_buffer findITerm A] getNet] }
      }
      set ranked {}
      foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        if {$net eq $present || $net in $lane_root_nets} continue
        if {$share ne "" && [dict exists $fed $net] && [dict get $fed $net] >= $share} continue
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        lappend ranked [list [expr {abs($arrival + $wire_delay * $distance - $aim)}] $net]
      }
      set tried [list $present]
      foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(MACRO_CLOCK_TRIALS) - 1}]] {
        lappend tried [lindex $entry 1]
      }
      set best ""
      foreach net $tried {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set shift [expr {[mean_clock_arrival clk_core $scene] - $mean}]
        set error [expr {[clock_arrival_at $pin $scene] - $aim - $shift}]
        set cost [expr {$error >= 0 ? $error : -0.5 * $error}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_error $error
        }
      }
      $input disconnect
      $input connect $best
      puts [format "clock: %s tried %d nets, from %s, %+.1f ps from its aim" $name [llength $tried] \
        [$best getName] $best_error]
    }
    estimate_parasitics -placement
  }

  # The tree's nets lie 20 to 40 ps apart at these depths, so a macro that
  # still comes more than trim ps early takes a delay buffer ahead of its clock
  # buffer, one at a time, each kept only if it brings the macro nearer its aim
  if {![info exists ::env(MACRO_CLOCK_TRIM)]} return
  set delay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_DELAY_CELL)]
  set shift [expr {[mean_clock_arrival clk_core $scene] - $mean}]
  foreach macro $macros {
    lassign $macro name buffer x y pin aim
    set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
    set kept 0
    for {set step 0} {$step < 4} {incr step} {
      set error [expr {[clock_arrival_at $pin $scene] - $aim - $shift}]
      if {$error >= -$::env(MACRO_CLOCK_TRIM)} break
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set delay [odb::dbInst_create $block $delay_master clkbuf_macro_${suffix}_delay$step]
      set net [odb::dbNet_create $block clknet_macro_${suffix}_delay$step]
      $net setSigType CLOCK
      $delay setLocation $x [expr {$y + ($step + 1) * [[$buffer getMaster] getHeight]}]
      $delay setPlacementStatus PLACED
      $input disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      $input connect $net
      estimate_parasitics -placement
      if {abs([clock_arrival_at $pin $scene] - $aim - $shift) < abs($error)} {
        incr kept
        continue
      }
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    puts [format "clock: %s trimmed with %d delay buffers, %+.1f ps from its aim" $name $kept \
      [expr {[clock_arrival_at $pin $scene] - $aim - $shift}]]
  }
}

# Clock gates whose registers come more than limit ps after the registers'
# mean at the scene. The tree builder hangs a gate on a leaf like any
# register and may give its gated net a tree of its own below it, which it
# does not balance. Each such gate's clock pin moves to the tree net whose
# arrival, plus the wire to the gate, comes nearest to its own less the
# lateness of its registers.
proc balance_late_gates {root_name scene limit wire_delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival clk_core $scene]
  set candidates {}
  dict for {net depth} [clock_tree_nets $root_name] {
    if {$depth < 2 || [string match clknet_macro_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin eq ""} continue
    set arrival [clock_arrival_at $pin $scene]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net $arrival $x $y]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set clk [$inst findITerm CLK]
    if {$gclk eq "NULL" || [$clk getNet] eq "NULL"} continue
    set sum 0.0
    set count 0
    foreach net [dict keys [clock_tree_nets [$gclk getName]]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[is_tree_buffer [$iterm getInst]]} continue
        set arrival [clock_arrival_at [get_pins -quiet [$iterm getName /]] $scene]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count == 0} continue
    set late [expr {$sum / $count - $mean}]
    if {$late <= $limit} continue
    set clk_pin [get_pins [$inst getName]/CLK]
    set aim [expr {[clock_arrival_at $clk_pin $scene] - $late}]
    lassign [$clk getAvgXY] found x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      if {[$net getName] eq [[$clk getNet] getName]} continue
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      set miss [expr {abs($arrival + $wire_delay * $distance - $aim)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best eq ""} continue
    puts [format "clock: gate %s, %d registers %.1f ps after the mean, from %s to %s (aim missed by %.1f ps)" \
      [$inst getName] $count $late [[$clk getNet] getName] [$best getName] $best_miss]
    # The gate is held with the tree; it is let go for the move only
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $clk disconnect
    $clk connect $best
    $inst setDoNotTouch $held
    incr moved
  }
  puts "clock: $moved late gates moved up the tree"
  if {$moved} { estimate_parasitics -placement }
}

# The register clock's registers against the core clock's port registers,
# each as a mean arrival at each scene. In the shift mode both hang on the
# one shift clock, and the AXI4-Lite inputs, timed against the mean of all
# port registers, are captured behind the register-clock gate, so a late
# register-clock branch costs those inputs hold.
proc report_register_clock {file} {
  set ports {}
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set ports [get_full_name $cell] 1
  }
  set core_pins {}
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[dict exists $ports [get_full_name [$pin instance]]]} { lappend core_pins $pin }
  }
  set out [open $file w]
  puts $out "scene\tregister_clock_mean\tcore_port_registers_mean\tregister_clock_minus_ports"
  foreach scene [sta::scenes] {
    set name [$scene name]
    set sum 0.0
    set count 0
    foreach pin $core_pins {
      set arrival [clock_arrival_at $pin $name]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} { error "clock: no core port register timed at $name" }
    set ports_mean [expr {$sum / $count}]
    set register_mean [mean_clock_arrival clk_reg $name]
    puts $out [format "%s\t%.1f\t%.1f\t%+.1f" $name $register_mean $ports_mean [expr {$register_mean - $ports_mean}]]
  }
  close $out
}
