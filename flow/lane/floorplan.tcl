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

# A part that must drop into an earlier lane's place keeps that lane's core
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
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
set core_top [expr {$margin + $core_height}]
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

# Along x, the pin column must hold a point of the M4 grid, and the router is
# sensitive to where it and the M5 tracks fall. In trials, SRAMs whose pins had an
# M5 track within about 10 nm of their centre, or the M4 grid point on the far
# side of the centre, were entered by a V4 via whose M4 landing reaches the
# supply rail 24 nm behind the pin, and routed with hundreds of spacing faults.
# Pairs must also abut exactly, because a gap of a few nm between their supply
# sides breaks metal spacing on M1 to M3. So the channel is cut to make the pair
# pitch a whole number of 144 nm, the common period of the M4 (36 nm) and M5
# (48 nm) columns, and only the first macro moves onto the grid. Every west pin
# then has its M4 grid point 2 nm and its M5 track 11 nm west of its centre, and
# every east pin 10 and 19 nm, as on the SRAMs that routed clean.
proc column_grid {layer} {
  upvar #0 block block dbu dbu
  set columns [[$block findTrackGrid $layer] getGridX]
  list [lindex $columns 0] [expr {[lindex $columns 1] - [lindex $columns 0]}]
}
lassign [column_grid $m4] m4_column_origin m4_column_pitch
lassign [column_grid [$tech findLayer M5]] m5_column_origin m5_column_pitch
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set period [expr {$m4_column_pitch * $m5_column_pitch / [gcd $m4_column_pitch $m5_column_pitch]}]
set west_m4_offset 2
set west_m5_offset 11

# Pin centre in dbu, and its distance east of the nearest column at or west of it
proc pin_centre {master orient x} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$orient eq "MY"} { set centre [expr {[$master getWidth] - $centre}] }
    return [expr {$x + $centre}]
  }
  error "[$master getName] has no signal pin"
}
proc column_offset {centre origin pitch} {
  expr {($centre - $origin) % $pitch}
}

set pair_width [expr {round(($macro_width / 5) * $dbu)}]
set room [expr {round(($core_width - $macro_width) / 5 * $dbu)}]
set pair_pitch [expr {($pair_width + $room) / $period * $period}]
set channel_dbu [expr {$pair_pitch - $pair_width}]
set channel [expr {$channel_dbu / double($dbu)}]

set first_master [[lindex $row 0] getMaster]
set x_dbu [expr {round($margin * $dbu)}]
for {set step 0} {$step < $period} {incr step} {
  set centre [pin_centre $first_master MY [expr {$x_dbu + $step}]]
  if {[column_offset $centre $m4_column_origin $m4_column_pitch] == $west_m4_offset &&
      [column_offset $centre $m5_column_origin $m5_column_pitch] == $west_m5_offset} break
}
if {$step == $period} {
  error "no position puts the first SRAM's pins on both column grids"
}
set x [expr {($x_dbu + $step) / double($dbu)}]

set offsets {}
foreach {west east} $row {
  set west_master [$west getMaster]
  set east_master [$east getMaster]
  set west_width [expr {[$west_master getWidth] / double($dbu)}]
  set east_width [expr {[$east_master getWidth] / double($dbu)}]
  set west_height [expr {[$west_master getHeight] / double($dbu)}]
  set east_height [expr {[$east_master getHeight] / double($dbu)}]
  set pair_left $x

  # Pins on the LEF's west edge: MY turns them east, R0 keeps them west
  place_macro -macro_name [$west getName] -location [list $x [on_pin_track $west_master [expr {$core_top - $west_height}]]] -orientation MY -exact
  set west_centre [pin_centre $west_master MY [expr {round($x * $dbu)}]]
  set x [expr {$x + $west_width + $channel}]
  place_macro -macro_name [$east getName] -location [list $x [on_pin_track $east_master [expr {$core_top - $east_height}]]] -orientation R0 -exact
  set east_centre [pin_centre $east_master R0 [expr {round($x * $dbu)}]]
  set x [expr {$x + $east_width}]
  foreach centre [list $west_centre $east_centre] {
    lappend offsets [column_offset $centre $m4_column_origin $m4_column_pitch]/[column_offset $centre $m5_column_origin $m5_column_pitch]
  }

  set low [expr {[on_pin_track $west_master [expr {$core_top - $west_height}]] - $halo_y}]
  set low [expr {min($low, [on_pin_track $east_master [expr {$core_top - $east_height}]] - $halo_y)}]
  lappend pair_boxes [list $pair_left $low $x $core_top]
}
if {$x > $margin + $core_width + 1e-6} {
  error [format "SRAM row ends at %.3f um, past the core edge at %.3f um" $x [expr {$margin + $core_width}]]
}
puts [format "floorplan: SRAM channels %.3f um, row ends at %.3f um, pin offsets from M4/M5 columns (nm) %s" \
  $channel $x $offsets]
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
