# Scratch session of a change by metal only: other nets held, changed nets routed

source [file join [file dirname [info script]] wiring.tcl]
set_thread_count $::env(FLOW_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The patched design comes as DEF. The closing notes on ECOs have this
# session crash when it starts from the database.
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(STAGE_DIR)/reports

# Changed nets: name, kind (new, lost or gained), the pins to route to, and
# the taps on the wiring that the net keeps, each {layer x1 y1 x2 y2}
set changes [dict create]
set handle [open $::env(ECO_NETS)]
while {[gets $handle line] >= 0} {
  lassign $line name kind pins taps
  dict set changes $name [list $pins $taps]
}
close $handle

# Held nets. Special wiring drops a net's non-default rule, so the clock
# nets' wider spacing holds here as obstructions: their metal on the layers
# up to the top ECO layer, grown by what the rule adds to the spacing. New
# wires came within the rule's spacing of clock wires at 26 places without.
lassign [split $::env(ECO_LAYERS) -] low_layer high_layer
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
set held 0
set guarded 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changes [$net getName]]} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach piece [net_pieces $net] {
      foreach box [piece_boxes $piece] {
        lassign $box name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $high_level} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$grow <= 0} continue
        odb::dbObstruction_create $block $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
          [expr {$x2 + $grow}] [expr {$y2 + $grow}]
        incr guarded
      }
    }
  }
  hold_wire $net
  $net setSpecial
  incr held
}
puts "held_route: $held nets held, [dict size $changes] changed, $guarded obstructions for wider spacing"

# A changed net keeps what wiring it has, held as its own special wiring. Its
# pins that this wiring joins come off for this session, and a pin on each
# tap stands for them, so only the branches to the other pins are routed.
# Lane pins on M5 then need no upper layer either.
set tapped 0
dict for {name change} $changes {
  lassign $change pins taps
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  hold_wire $net
  if {![llength $pins] && [llength $taps] < 2} {
    $net setSpecial
    continue
  }
  # Names are compared without the escapes that DEF puts before brackets
  set keep [lmap pin $pins { string map {\\ {}} [join $pin /] }]
  foreach iterm [$net getITerms] {
    set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[lsearch -exact $keep $pin] < 0} { $iterm disconnect }
  }
  foreach bterm [$net getBTerms] { $bterm disconnect }
  foreach tap $taps {
    lassign $tap layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $net eco_tap_$tapped]
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    incr tapped
  }
}
puts "held_route: $tapped taps on wiring that stays"

set_routing_layers -signal $::env(ECO_LAYERS)
global_route -congestion_report_file $reports/eco_route.congestion.rpt
detailed_route -output_drc $reports/eco_route.drc.rpt \
  -bottom_routing_layer $low_layer -top_routing_layer $high_layer -verbose 1

# New wiring of the changed nets, path by path, for the stage to copy back
set out [open $::env(ECO_WIRES) w]
dict for {name change} $changes {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { puts $out [list $name [wire_steps $wire]] }
}
close $out
write_def $::env(STAGE_DIR)/eco_routed.def
