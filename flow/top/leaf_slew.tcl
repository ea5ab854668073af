# Clock leaves that routing stretched, after detailed routing on the
# extracted wires. A part sets LEAF_SLEW_AIM (ps at SS): each leaf buffer of
# the tree, all of whose loads are register or clock-gate clock pins, whose
# worst load sees more slew than the aim takes the next size of the tree's
# buffers (CTS_BUFFERS). The other cells stay where they are while it is
# legalized, the nets on its pins lose their wiring, and detailed routing
# routes them again. Sign-off judges clock slew at TT against 60 ps; one
# leaf of the low-power top of the bank-pool repair came out at 62.8 ps
# there, 74.1 ps at SS, with two spare flops at its far end.

if {[info exists ::env(LEAF_SLEW_AIM)] && $::env(LEAF_SLEW_AIM) ne ""} {
  set leaf_aim $::env(LEAF_SLEW_AIM)
  set leaf_sizes $::env(CTS_BUFFERS)
  set leaf_block [ord::get_db_block]

  # Worst slew over a leaf's loads, and whether every load is a clock pin of a
  # register or clock gate
  proc leaf_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return {} }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} { return {} }
        set cell [sta::find_instance [$load_inst getName]]
        if {!([get_property $cell is_sequential] || [get_property $cell is_clock_gate])} { return {} }
        set pin [sta::find_pin "[$load_inst getName]/[[$load getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} { error "leaf_slew: no timing pin for [$load_inst getName]" }
        lappend loads $pin
      }
    }
    return $loads
  }

  set leaf_resized {}
  foreach inst [$leaf_block getInsts] {
    set index [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $leaf_sizes] - 1} continue
    set loads [leaf_loads $inst]
    if {![llength $loads]} continue
    set slew 0.0
    foreach pin $loads { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    if {$slew <= $leaf_aim} continue
    lappend leaf_resized [list $inst [lindex $leaf_sizes [expr {$index + 1}]] $slew $loads]
  }
  puts "leaf_slew: [llength $leaf_resized] leaf buffers over $leaf_aim ps at SS"

  if {[llength $leaf_resized]} {
    global_route -start_incremental
    foreach entry $leaf_resized {
      lassign $entry inst next slew loads
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set from [[$inst getMaster] getName]
      replace_cell [sta::find_instance [$inst getName]] $next
      $inst setDoNotTouch $held
      puts [format "leaf_slew: %s %s to %s, %d loads at %.1f ps" [$inst getName] $from $next [llength $loads] $slew]
    }
    # Only the resized cells may move
    set leaf_insts [lmap entry $leaf_resized { lindex $entry 0 }]
    set leaf_locked {}
    foreach inst [$leaf_block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $leaf_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend leaf_locked $inst
      }
    }
    detailed_placement
    foreach inst $leaf_locked { $inst setPlacementStatus PLACED }
    set leaf_nets 0
    foreach inst $leaf_insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr leaf_nets
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/7_route_leaf.drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter 64 -verbose 1
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    foreach entry $leaf_resized {
      lassign $entry inst next before loads
      set slew 0.0
      foreach pin $loads { set slew [expr {max($slew, [get_property $pin slew_max])}] }
      puts [format "leaf_slew: %s now %.1f ps at SS (was %.1f)" [$inst getName] $slew $before]
    }
    puts "leaf_slew: $leaf_nets nets routed again"
  }
}
