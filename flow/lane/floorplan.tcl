# Lane floorplan: outline from the netlist, SRAM row along the north edge, pins on the south edge

source $::env(FLOW_COMMON)/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
set regfiles {}
set pixel_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -- [$master getName] {
    fakeregfile_128x64 {
      lappend regfiles $inst
      set macro_area [expr {$macro_area + $area}]
    }
    fakeram7_256x32 {
      lappend pixel_rams $inst
      set macro_area [expr {$macro_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
if {[llength $regfiles] != 8 || [llength $pixel_rams] != 2} {
  error "expected 8 fakeregfile_128x64 and 2 fakeram7_256x32, found [llength $regfiles] and [llength $pixel_rams]"
}

# Core outline at the starting utilization, snapped to sites and rows
set site_width 0.054
set row_height 0.270
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM row. The macros stand upright with their pins on one long side, so they go in
# mirrored pairs whose pin sides face a shared channel that opens south onto the logic.
# West to east: pixel buffers, then the eight spectrum SRAMs in name order.
proc by_name {a b} { string compare [$a getName] [$b getName] }
set row [concat [lsort -command by_name $pixel_rams] [lsort -command by_name $regfiles]]
set macro_width 0.0
foreach inst $row {
  set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu)}]
}
set channel [expr {floor(($core_width - $macro_width) / 5 / $site_width) * $site_width}]
set spare [expr {$core_width - $macro_width - 5 * $channel}]
set core_top [expr {$margin + $core_height}]
set x [expr {$margin + floor($spare / 2 / $site_width) * $site_width}]
set halo_y $::env(MACRO_HALO_Y)
set pair_boxes {}

# The SRAM pins are M4 shapes exactly one track wide, so the router reaches them
# only if they lie on M4 tracks. Each macro therefore moves down onto that grid.
set m4 [$tech findLayer M4]
set m4_rows [[$block findTrackGrid $m4] getGridY]
set m4_origin [expr {[lindex $m4_rows 0] / double($dbu)}]
set m4_pitch [expr {([lindex $m4_rows 1] - [lindex $m4_rows 0]) / double($dbu)}]
proc on_pin_track {master y} {
  upvar m4_origin origin m4_pitch pitch dbu dbu
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    return [expr {floor(($y + $pin_y - $origin) / $pitch + 1e-6) * $pitch + $origin - $pin_y}]
  }
  return $y
}

# Along x, the pin column must also hold a point of the M4 grid a few nm inside
# the pins' centre. SRAMs whose grid point fell just outside the centre were left
# with via access only, straight onto their own supply rails, and routed with
# hundreds of spacing faults. Each macro therefore moves by less than a pitch, the
# west one of a pair east and the east one west, so that pairs still abut.
set m4_columns [[$block findTrackGrid $m4] getGridX]
set m4_column_origin [expr {[lindex $m4_columns 0] / double($dbu)}]
set m4_column_pitch [expr {([lindex $m4_columns 1] - [lindex $m4_columns 0]) / double($dbu)}]
set pin_inset 0.006
proc on_pin_column {master orient x direction} {
  upvar m4_column_origin origin m4_column_pitch pitch dbu dbu pin_inset inset
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$orient eq "MY"} { set centre [expr {[$master getWidth] / double($dbu) - $centre}] }
    set phase [expr {fmod($x + $centre - $origin, $pitch)}]
    set shift [expr {fmod($phase - $inset + $pitch, $pitch)}]
    if {$direction eq "east"} { set shift [expr {$shift - $pitch}] }
    return [expr {round(($x - $shift) * $dbu) / double($dbu)}]
  }
  return $x
}
foreach {west east} $row {
  set west_master [$west getMaster]
  set east_master [$east getMaster]
  set west_width [expr {[$west_master getWidth] / double($dbu)}]
  set east_width [expr {[$east_master getWidth] / double($dbu)}]
  set west_height [expr {[$west_master getHeight] / double($dbu)}]
  set east_height [expr {[$east_master getHeight] / double($dbu)}]
  set x [on_pin_column $west_master MY $x east]
  set pair_left $x

  # Pins on the LEF's west edge: MY turns them east, R0 keeps them west
  place_macro -macro_name [$west getName] -location [list $x [on_pin_track $west_master [expr {$core_top - $west_height}]]] -orientation MY -exact
  set x [on_pin_column $east_master R0 [expr {$x + $west_width + $channel}] west]
  place_macro -macro_name [$east getName] -location [list $x [on_pin_track $east_master [expr {$core_top - $east_height}]]] -orientation R0 -exact
  set x [expr {$x + $east_width}]

  set low [expr {[on_pin_track $west_master [expr {$core_top - $west_height}]] - $halo_y}]
  set low [expr {min($low, [on_pin_track $east_master [expr {$core_top - $east_height}]] - $halo_y)}]
  lappend pair_boxes [list $pair_left $low $x $core_top]
}
foreach inst $row {
  $inst setPlacementStatus FIRM
}

# Keep the pairs, their channels and the strip below them free of cells
foreach box $pair_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set halo_x [expr {$channel / 2 + $site_width}]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Signal pins on the south edge, west to east by interface. The crossbar pins sit at
# the east end nearest the hub, the pixel stream at the west end.
set groups {
  pix_ diff_ job_
  {clk rst_n scan_en test_mode scan_in scan_out}
  cfg_ stat_ xbar_
}
proc pin_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name 0]
}
proc by_pin {a b} {
  lassign [pin_key $a] base_a bit_a
  lassign [pin_key $b] base_b bit_b
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  expr {$bit_a - $bit_b}
}
set remaining {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend remaining [$term getName]
}
set ordered {}
foreach group $groups {
  set members {}
  foreach name $remaining {
    set base [lindex [pin_key $name] 0]
    if {[llength $group] > 1 ? ($base in $group) : [string match "${group}*" $base]} {
      lappend members $name
    }
  }
  set left {}
  foreach name $remaining {
    if {$name ni $members} { lappend left $name }
  }
  set remaining $left
  lappend ordered [lsort -command by_pin $members]
}
if {[llength $remaining]} {
  error "ports in no pin group: $remaining"
}

set pin_layer $::env(PIN_LAYER)
set track [expr {[[$tech findLayer $pin_layer] getPitchX] / double($dbu)}]
set offset [expr {[lindex [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX] 0] / double($dbu)}]

# The clock, reset and scan group is centred on the edge. The groups west of it
# share the west half and those east of it the east half, each at its own pitch.
proc on_track {x} {
  upvar offset offset track track
  expr {$offset + round(($x - $offset) / $track) * $track}
}
proc place_span {groups from to} {
  upvar pin_layer pin_layer track track offset offset
  set count [llength [concat {*}$groups]]
  set pitch [expr {floor(($to - $from) / ($count + 4 * [llength $groups]) / $track) * $track}]
  if {$pitch < 2 * $track} {
    error "south edge too short for $count pins"
  }
  set gap [expr {[llength $groups] > 1 ? floor((($to - $from) - $count * $pitch) / ([llength $groups] - 1) / $track) * $track : 0}]
  set x [on_track $from]
  foreach members $groups {
    foreach name $members {
      place_pin -pin_name $name -layer $pin_layer -location [list $x 0.1] -pin_size {0.024 0.2}
      set x [expr {$x + $pitch}]
    }
    set x [expr {$x - $pitch + $gap}]
  }
  puts [format "floorplan: %d pins on %s from %.3f to %.3f um at %.3f um" $count $pin_layer $from $to $pitch]
}

set middle [expr {$margin + $core_width / 2}]
set centre_group [lindex $ordered 3]
set centre_width [expr {4 * $track * [llength $centre_group]}]
set west_end [expr {$middle - $centre_width / 2}]
set east_start [expr {$west_end + $centre_width}]
place_span [lrange $ordered 0 2] [expr {$margin + 1.0}] [expr {$west_end - 1.0}]
place_span [list $centre_group] $west_end $east_start
place_span [lrange $ordered 4 end] [expr {$east_start + 1.0}] [expr {$margin + $core_width - 1.0}]

save_stage 1_floorplan
