# Not in the build since the tops are laid out from their releases' netlists; it ran in
# the low-power top's route stage at 79acb05, whose layout needed it.
# Clock leaves that routing stretched, after detailed routing on the
# extracted wires. A part sets LEAF_SLEW_AIM (ps at SS): in each leaf of the
# tree, all of whose loads are register or clock-gate clock pins, the loads
# that see more slew than the aim get a buffer of their own (the smallest of
# the tree's buffers, CTS_BUFFERS) at their centre, which the leaf drives.
# The other cells stay where they are while it is legalized, the leaf's net
# loses its wiring, and detailed routing routes both nets. Sign-off judges
# clock slew at TT against 60 ps; one leaf of the low-power top of the
# bank-pool repair came out at 62.8 ps there, 74.1 ps at SS, at two spare
# flops at the far end of its wire, and a larger buffer driving the whole
# leaf (BUFx8 to BUFx12f) left them at 62.7 ps: the wire sets that slew.

if {[info exists ::env(LEAF_SLEW_AIM)] && $::env(LEAF_SLEW_AIM) ne ""} {
  set leaf_aim $::env(LEAF_SLEW_AIM)
  set leaf_buffer [lindex $::env(CTS_BUFFERS) 0]
  set leaf_block [ord::get_db_block]
  set leaf_dbu [$leaf_block getDbUnitsPerMicron]

  # The leaf's loads as {iterm pin}, or nothing where a load is no clock pin
  # of a register or clock gate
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
        lappend loads [list $load $pin]
      }
    }
    return $loads
  }

  set leaf_fixes {}
  foreach inst [$leaf_block getInsts] {
    set cell [sta::find_instance [$inst getName]]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} continue
    set loads [leaf_loads $inst]
    if {![llength $loads]} continue
    set far {}
    foreach load $loads {
      set slew [get_property [lindex $load 1] slew_max]
      if {$slew > $leaf_aim} { lappend far [list {*}$load $slew] }
    }
    if {![llength $far] || [llength $far] == [llength $loads]} continue
    lappend leaf_fixes [list $inst $far]
  }
  puts "leaf_slew: [llength $leaf_fixes] leaves with loads over $leaf_aim ps at SS"

  if {[llength $leaf_fixes]} {
    global_route -start_incremental
    set leaf_new {}
    set leaf_nets {}
    set count 0
    foreach fix $leaf_fixes {
      lassign $fix inst far
      set net [[lindex [lindex $far 0] 0] getNet]
      set xs 0.0
      set ys 0.0
      foreach load $far {
        lassign [[lindex $load 0] getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set x [expr {$xs / [llength $far] / $leaf_dbu}]
      set y [expr {$ys / [llength $far] / $leaf_dbu}]
      set buffer [insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap load $far { lindex $load 1 }] \
        -location [list $x $y] -buffer_name leaf_slew_buf_$count -net_name leaf_slew_net_$count]
      if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
      set buffer_inst [$leaf_block findInst $buffer_name]
      if {$buffer_inst eq "NULL"} { error "leaf_slew: no instance $buffer_name after insert_buffer" }
      foreach iterm [$buffer_inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
      }
      lappend leaf_new $buffer_inst
      lappend leaf_nets $net
      puts [format "leaf_slew: %s drives %d loads over the aim (worst %.1f ps) through %s at (%.2f, %.2f)" \
        [$inst getName] [llength $far] [tcl::mathfunc::max {*}[lmap load $far { lindex $load 2 }]] \
        [$buffer_inst getName] $x $y]
      incr count
    }
    # Only the new buffers may move
    set leaf_locked {}
    foreach inst [$leaf_block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $leaf_new $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend leaf_locked $inst
      }
    }
    detailed_placement
    foreach inst $leaf_locked { $inst setPlacementStatus PLACED }
    foreach net $leaf_nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/7_route_leaf.drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter 64 -verbose 1
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    foreach fix $leaf_fixes {
      lassign $fix inst far
      set worst 0.0
      foreach load $far { set worst [expr {max($worst, [get_property [lindex $load 1] slew_max])}] }
      puts [format "leaf_slew: the loads of %s over the aim now see %.1f ps at SS" [$inst getName] $worst]
    }
  }
}
