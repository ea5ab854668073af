# Top change by metal only: patch, wiring of the changed nets, checks and timing

set started [clock seconds]
source $::env(FLOW_COMMON)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
if {![info exists ::env(ECO_AVOID)]} {
  file delete {*}[glob -nocomplain $out/retry_*.log]
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] wiring.tcl]

# Patch
source $::env(ECO_PATCH)

set handle [open $reports/eco_spares.tsv w]
puts $handle "spare\tcell\tuse"
dict for {name use} $eco_used {
  puts $handle "$name\t[[[$block findInst $name] getMaster] getName]\t$use"
}
close $handle

# New nets have no wiring yet, and a net that lost a pin loses all of its
# wiring, so the tie nets of the used clusters and the old D net of
# core_read[2] give up the M4 and V3 metal they had. Cut back to the pins that
# stay instead, the tie nets kept their M2 trunks over the used spares'
# inputs, which the router then could not reach, and left via pads under the
# minimum area and ends that joined no node. A net that only gained pins
# keeps its wiring. The scratch session then routes from the pins that no
# wiring reaches to taps on the wiring there is.
foreach net $eco_changed_nets {
  lassign [dict get $eco_changes [$net getName]] kind
  if {$kind ne "gained" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set route_pins [dict create]
set handle [open $out/eco_nets.txt w]
foreach net $eco_changed_nets {
  lassign [dict get $eco_changes [$net getName]] kind
  lassign [net_taps $net] route taps
  dict set route_pins [$net getName] $route
  puts $handle [list [$net getName] $kind $route $taps]
}
close $handle
write_def $out/eco_patched.def

# Scratch session in a second run of this program, from the patched DEF, with
# every other net held as special wiring
set ::env(ECO_DEF) $out/eco_patched.def
set ::env(ECO_NETS) $out/eco_nets.txt
set ::env(ECO_WIRES) $out/eco_wires.txt
file delete $::env(ECO_WIRES)
set eco_script [info script]

# A spare whose pin lies under held metal has no access point, and the
# scratch route stops; one whose branch the router could not lay clean
# leaves markers. The stage then starts again in a new session, from the
# routed start, with those spares left out of the patch, up to eight of
# them in all. Only spares that the patch uses are blamed for markers; a tie
# net that lost pins routes to spares at rest.
proc eco_again {spares reason} {
  set avoid [expr {[info exists ::env(ECO_AVOID)] ? $::env(ECO_AVOID) : {}}]
  if {![llength $spares] || [llength $avoid] + [llength $spares] > 8} {
    error "eco: $reason, and no spare left to take out"
  }
  set ::env(ECO_AVOID) [concat $avoid $spares]
  set round [llength $::env(ECO_AVOID)]
  puts "eco: $reason at spares $spares; the stage starts again without $::env(ECO_AVOID)"
  set out $::env(STAGE_DIR)
  set failed [catch {exec [info nameofexecutable] -exit -no_splash -threads $::env(FLOW_THREADS) \
    -log $out/retry_$round.log $::eco_script > /dev/null 2>@1}]
  set handle [open $out/retry_$round.log]
  puts [read $handle]
  close $handle
  if {$failed} { error "eco: the stage without $::env(ECO_AVOID) failed (retry_$round.log)" }
  exit 0
}

if {[catch {exec [info nameofexecutable] -exit -no_splash -threads $::env(FLOW_THREADS) -log $out/held_route.log \
       [file join [file dirname $eco_script] held_route.tcl] > /dev/null 2>@1}]} {
  set handle [open $out/held_route.log]
  set text [read $handle]
  close $handle
  eco_again [lsort -unique [lmap {match name} [regexp -all -inline {No access point for (spare_[^/ ]+)/} $text] { set name }]] \
    "the scratch route found no access point"
}

# The scratch session reports held metal against its own obstructions, and a
# branched net's held metal against the pins that came off for it. Those
# markers are the session's own and are counted apart, since neither is in
# the final layout, which is checked on its own below. So is a marker that
# lies between held metal alone, 0.1 um or more from any new wire: the
# session's routing did not make it, and the final layout's own check
# below judges that place again with every pin on its net.
set new_boxes {}
set handle [open $::env(ECO_WIRES)]
while {[gets $handle line] >= 0} {
  lassign $line name steps
  foreach piece [wire_pieces $steps] { lappend new_boxes {*}[piece_boxes $piece] }
}
close $handle
set route_markers 0
set own_markers 0
set held_markers 0
set handle [open $reports/eco_route.drc.rpt]
set sorted [open $reports/eco_route.markers.rpt w]
puts $sorted "whose\ttype\tsources\tbox_um"
set sources {}
while {[gets $handle line] >= 0} {
  regexp {violation type:\s*(.*)$} $line -> type
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> found]} { set sources [string map {\\ {}} $found] }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    set box [list $x1 $y1 $x2 $y2]
    if {[own_marker $sources $box $eco_changes $route_pins]} {
      incr own_markers
      puts $sorted "own\t$type\t$sources\t$box"
    } elseif {![near_boxes $box $new_boxes 0.1]} {
      incr held_markers
      puts $sorted "held\t$type\t$sources\t$box"
    } else {
      incr route_markers
      puts $sorted "other\t$type\t$sources\t$box"
    }
  }
}
close $handle
close $sorted
puts "eco: scratch route left $route_markers markers, $own_markers of its own and $held_markers between held metal alone"
if {$route_markers} {
  set blamed {}
  set handle [open $reports/eco_route.markers.rpt]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] whose type sources
    if {$whose ne "other"} continue
    foreach source $sources {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      if {![dict exists $route_pins $name]} continue
      foreach pin [dict get $route_pins $name] {
        if {[dict exists $eco_used [lindex $pin 0]]} { lappend blamed [lindex $pin 0] }
      }
    }
  }
  close $handle
  eco_again [lsort -unique $blamed] "the scratch route left $route_markers markers"
}

# New wiring onto the changed nets
set copied 0
set handle [open $::env(ECO_WIRES)]
while {[gets $handle line] >= 0} {
  lassign $line name steps
  set net [$block findNet $name]
  set pieces [wire_pieces $steps]
  if {[$net getWire] eq "NULL"} {
    encode_pieces $net $pieces
  } else {
    encode_pieces $net [branch_pieces $pieces [net_pieces $net]] 1
  }
  incr copied
}
close $handle
puts "eco: new wiring copied onto $copied nets"

# Written before extraction, which drops the router's patches from the database
write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v

# Checks: each changed net's pins joined by its own metal, with no loose
# metal, then the design rules over the whole top
set opens 0
set handle [open $reports/eco_connections.rpt w]
puts $handle "net\tpins\tpins_apart\tloose_pieces"
foreach net $eco_changed_nets {
  lassign [net_opens $net] apart loose
  puts $handle "[$net getName]\t[llength [$net getITerms]]\t$apart\t$loose"
  incr opens [expr {$apart + $loose}]
}
close $handle
puts "eco: $opens opens or loose pieces on the changed nets"
foreach hook $::env(CHECK_HOOKS) { source $hook }
drt::check_drc -output_file $reports/eco_drc.rpt
set markers [llength [lsearch -all [split [read [set handle [open $reports/eco_drc.rpt]]] \n] {violation type*}]]
close $handle
puts "eco: $markers design rule markers"

# Layers of the wiring that changed, against the routed start
exec python3 [file join [file dirname [info script]] ../../scripts/eco_wiring.py] \
  --start $::env(START_DEF) --final $out/$::env(DESIGN).def --nets $out/eco_nets.txt \
  --lef $::env(TECH_LEF) --report $reports/eco_wiring.rpt

# Timing on extracted wires, functional mode then scan shift. The new
# registers' paths are those that end at their D or scan pins, or start at
# their clock.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set new_flops {}
dict for {name change} $eco_changes {
  foreach pin [lindex $change 1] {
    lassign $pin inst_name pin_name
    if {$pin_name eq "D" && [[[$block findInst $inst_name] getMaster] isSequential]} { lappend new_flops $inst_name }
  }
}
set new_flops [lsort -unique $new_flops]
set ends [get_pins [concat {*}[lmap flop $new_flops { list $flop/D $flop/SI }]]]
set starts [get_pins [lmap flop $new_flops { string cat $flop /CLK }]]

proc report_new_paths {mode ends starts} {
  set reports $::env(STAGE_DIR)/reports
  report_corners eco_$mode
  report_checks -path_delay max -scenes ss -to $ends -group_path_count 50 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_$mode.setup.rpt
  report_checks -path_delay max -scenes ss -from $starts -group_path_count 50 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $reports/eco_$mode.setup.rpt
  report_checks -path_delay min -scenes ff -to $ends -group_path_count 50 -endpoint_path_count 1 \
    -digits 1 > $reports/eco_$mode.hold.rpt
  report_checks -path_delay min -scenes ff -from $starts -group_path_count 50 -endpoint_path_count 1 \
    -digits 1 >> $reports/eco_$mode.hold.rpt
  report_checks -path_delay max -scenes ss -to $ends -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/eco_$mode.ends.rpt
  report_checks -path_delay min -scenes ff -to $ends -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 >> $reports/eco_$mode.ends.rpt
}
report_new_paths func $ends $starts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_func.electrical.rpt
set electrical [llength [lsearch -all [split [read [set handle [open $reports/eco_func.electrical.rpt]]] \n] *VIOLATED*]]
close $handle
puts "eco: $electrical slew, load and fanout violations"

# The first new mode takes the place of the functional one and its constraints
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_new_paths shift $ends $starts

puts "eco: stage took [expr {[clock seconds] - $started}] s"
if {$route_markers || $opens || $markers || $electrical} {
  error "eco: $route_markers markers after routing, $opens opens, $markers markers and $electrical electrical violations in the final layout"
}
