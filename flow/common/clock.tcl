# Clock tree helpers: SRAM clock pins on the register tree, and the arrival table

# The tree builder gives macros a tree of their own, which clocks them well before
# the registers. We take their clock pins off the net before the tree is built and
# hang them on the register tree afterwards.
#
# A macro clock pin behind a clock gate of its own stays on the gate, and the
# gate's clock pin comes off in its place. Such an entry also names the macro
# pin, by which the gate is placed and timed.
proc detach_macro_clocks {pin_names} {
  set detached {}
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pin_names} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set gate [macro_clock_gate $net]
      if {$gate ne ""} {
        set gate_clock [$gate findITerm CLK]
        lappend detached [list $gate_clock [[$gate_clock getNet] getName] $iterm]
        $gate_clock disconnect
        incr gates
        continue
      }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree, $gates of them by their gates"
  return $detached
}

# The clock gate that drives a macro clock net and nothing else, or ""
proc macro_clock_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} { return "" }
  }
  set clock [$gate findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  return $gate
}

# The macro clock pin of a detached entry, and its instance
proc macro_entry_pin {entry} {
  if {[llength $entry] > 2} { return [lindex $entry 2] }
  return [lindex $entry 0]
}

# A macro's gate goes beside the clock buffer that feeds it, so that the
# gated wire to the macro is the one the buffer drove before
proc place_macro_gates {entries buffer} {
  lassign [$buffer getLocation] x y
  set x [expr {$x + [[$buffer getMaster] getWidth]}]
  foreach entry $entries {
    if {[llength $entry] < 3} continue
    set gate [[lindex $entry 0] getInst]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set x [expr {$x + [[$gate getMaster] getWidth]}]
  }
}

proc is_tree_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# Nets below root_name through buffers only, each with its depth (the root is 0)
proc clock_tree_nets {root_name} {
  set depths {}
  set queue [list [list [[ord::get_db_block] findNet $root_name] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    dict set depths $net $depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $depths
}

# Each SRAM gets a buffer of its own at the south end of its channel, fed from the
# nearest tree net at the given depth. Their clock pins sit at the far end of the
# channel, 35 um up, and on a leaf net they saw over 200 ps of slew and came 100 ps
# after the registers, which cost a hold buffer chain on every SRAM input. Taken
# from higher up, the buffer and the wire make up that time.
proc attach_macro_clocks {detached buffer_cell depth} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  foreach entry $detached {
    dict lappend pins [[[macro_entry_pin $entry] getInst] getName] $entry
  }
  dict for {name entries} $pins {
    set macro [$block findInst $name]
    lassign [lindex $entries 0] iterm root_name
    lassign [[macro_entry_pin [lindex $entries 0]] getAvgXY] found x y
    set feed ""
    set best_distance 0
    dict for {net level} [clock_tree_nets $root_name] {
      if {$level != $depth} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$feed eq "" || $distance < $best_distance} {
        set feed $net
        set best_distance $distance
      }
    }
    if {$feed eq ""} {
      error "no net of $root_name at depth $depth for $name"
    }

    set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$suffix]
    set net [odb::dbNet_create $block clknet_macro_$suffix]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {[[$macro getBBox] yMin] - 3 * $dbu}]
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $feed }
      if {[$term isOutputSignal]} { $term connect $net }
    }
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    place_macro_gates $entries $buffer
    puts [format "clock: %s on %s from %s" $name [$buffer getName] [$feed getName]]
  }
}

# One line for each register and macro clock pin and scene: kind (port for a
# register on a port path), pin, scene, early and late arrival of the rising edge
proc write_clock_arrivals {clock file} {
  set clock [lindex [get_clocks $clock] 0]
  set head "([get_name $clock] ^) r "
  set port_registers {}
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
  }
  set out [open $file w]
  puts $out "kind\tpin\tscene\tearly\tlate"
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[dict exists $port_registers $name]} {
      set kind port
    } else {
      set kind register
    }
    foreach scene [sta::scenes] {
      set name [$scene name]
      sta::with_output_to_variable text { report_arrival -scene $name -digits 2 $pin }
      set at [string first $head $text]
      if {$at < 0} continue
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        puts $out "$kind\t[get_full_name $pin]\t$name\t$early\t$late"
      }
    }
  }
  close $out
}

proc report_clock_tree {name clock} {
  set reports $::env(STAGE_DIR)/reports
  report_clock_latency -clock $clock -digits 1 > $reports/$name.clock.rpt
  foreach scene [sta::scenes] {
    report_clock_skew -clock $clock -scenes [$scene name] -digits 1 >> $reports/$name.clock.rpt
    report_clock_skew -clock $clock -scenes [$scene name] -hold -digits 1 >> $reports/$name.clock.rpt
  }
  write_clock_arrivals $clock $reports/$name.clock_arrivals.tsv
}

# Data input pins of the macros (SRAMs), clock pins left out
proc macro_data_inputs {clock_pin_names} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in $clock_pin_names} continue
      lappend pins [get_pins [$iterm getName /]]
    }
  }
  return $pins
}
