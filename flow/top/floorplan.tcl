# Top floorplan: four lanes around the bank band, pins by interface

source $::env(FLOW_COMMON)/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }

# Revision tie cells and their nets stay as synthesis left them, so that a
# change of revision is a move of one wire. Repair would otherwise give each
# load a tie cell of its own and drop the unloaded ones.
set ties 0
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_TIES) [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
  incr ties
}
if {$ties != 16} { error "expected 16 revision tie cells ($::env(REVISION_TIES)), found $ties" }

# Lanes and banks, found by master and instance name
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dce_lane" && [regexp {u_lane(\d)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {u_bank(\d)\W} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3} || [lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected u_lane0..3 and u_bank0..7, found lanes [dict keys $lanes] and banks [dict keys $banks]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Outline. Lanes sit in the four corners with a plain channel between each
# pair, and the band between the rows of lanes holds the banks with a strip
# of logic above and below them. The bank origin lands on a multiple of
# 2.16 um, which is on both the row grid and the M4 track grid of its pins.
# The die is rounded up to whole sites and rows, so the east lanes and the
# upper lanes sit up to one site or row short of its edge.
set channel $::env(LANE_CHANNEL)
set strip $::env(BAND_STRIP)
set band_step 2.16
set bank_y [expr {ceil(($lane_height + $strip) / $band_step) * $band_step}]
set band_height [expr {2 * ($bank_y - $lane_height) + $bank_height}]
set site_width 0.054
set row_height 0.27
set die_width [expr {ceil((2 * $lane_width + $channel) / $site_width - 0.001) * $site_width}]
set die_height [expr {ceil((2 * $lane_height + $band_height) / $row_height - 0.001) * $row_height}]
puts [format "floorplan: lane %.3f x %.3f um, die %.3f x %.3f um, band %.3f um, channels %.3f um" \
  $lane_width $lane_height $die_width $die_height $band_height $channel]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Lanes. The abstract has its pins on the south edge with the crossbar pins
# at the east end, so these orientations turn every pin edge to the band and
# every crossbar end to the hub.
set core [$block getCoreArea]
set upper_y [expr {[microns [$core yMax]] - $lane_height}]
set east_x [expr {$lane_width + $channel}]

# The lane's pins sit on M5 tracks of its own outline. Mirrored in x, they
# land on the top's tracks only if the east lanes' origin is snapped against
# the mirror, so east_x moves down to that grid (the channel stays at most
# CHANNEL wide). Off the grid the router found no access to 1216 pins.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]}]
set m5_offset [lindex [$m5_grid getGridX] 0]
set clock_pin [lindex [[$lane_master findMTerm clk] getMPins] 0]
set pin_box [lindex [$clock_pin getGeometry] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set mirror_x [expr {$m5_offset + $pin_x - [$lane_master getWidth]}]
set east_dbu [expr {round($east_x * $dbu)}]
set east_dbu [expr {$east_dbu - (($east_dbu - $mirror_x) % $m5_pitch + $m5_pitch) % $m5_pitch}]
set east_x [microns $east_dbu]
if {$east_x + $lane_width > [microns [$core xMax]] + 0.0005} {
  error "east lanes overrun the core"
}
set lane_places [list \
  0 [list 0 $upper_y R0] \
  1 [list $east_x $upper_y MY] \
  2 [list 0 0 MX] \
  3 [list $east_x 0 R180]]
foreach {index place} $lane_places {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list $x $y] \
    -orientation $orientation -exact
}

# Banks. Four pairs across the band, pin edges facing a shared register
# channel, the left bank of each pair mirrored. The hub takes the middle,
# between the second and third pair, at a fixed width, with HUB_GAP um of
# routing only between it and the bank on either side, and the ends of the
# band take what the lanes' width leaves for the stream logic.
set bank_channel $::env(BANK_CHANNEL)
set pair_gap $::env(PAIR_GAP)
set hub_width $::env(HUB_WIDTH)
set hub_gap $::env(HUB_GAP)
set pair_width [expr {2 * $bank_width + $bank_channel}]
set end_strip [expr {($die_width - $hub_width) / 2 - 2 * $pair_width - $pair_gap - $hub_gap}]
if {$end_strip < $::env(END_STRIP_MIN)} {
  error "band too short for the banks: $end_strip um left at each end"
}
set pair_x [list \
  $end_strip \
  [expr {$end_strip + $pair_width + $pair_gap}] \
  [expr {$die_width - $end_strip - 2 * $pair_width - $pair_gap}] \
  [expr {$die_width - $end_strip - $pair_width}]]
set pair_boxes {}
foreach pair {0 1 2 3} x $pair_x {
  set x [snap $x $site_width]
  set left [dict get $banks [expr {2 * $pair}]]
  set right [dict get $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName] -location [list $x $bank_y] -orientation MY -exact
  set right_x [snap [expr {$x + $bank_width + $bank_channel}] $site_width]
  place_macro -macro_name [$right getName] -location [list $right_x $bank_y] -orientation R0 -exact
  lappend pair_boxes [list $x [expr {$right_x + $bank_width}]]
}
puts [format "floorplan: banks %.3f x %.3f um at y %.3f, register channels %.3f um, hub %.3f um, ends %.3f um" \
  $bank_width $bank_height $bank_y $bank_channel $hub_width $end_strip]
if {$hub_gap > 0} {
  puts [format "floorplan: %.3f um between the hub and the banks beside it" $hub_gap]
}
foreach inst [concat [dict values $lanes] [dict values $banks]] {
  $inst setPlacementStatus FIRM
}

# Keep-outs. The lane channels take only routing, so their rows go and a
# hard blockage stays over them. A soft blockage does not keep the placer's
# logic out. The narrow gaps between back-to-back pairs are closed as well.
proc blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}
set halo $::env(MACRO_HALO)
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo
set channels [list [list $lane_width 0 $east_x $lane_height] [list $lane_width $upper_y $east_x $die_height]]
foreach box $channels {
  lassign $box x1 y1 x2 y2
  blockage $x1 $y1 $x2 $y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[microns [$row_box xMin]] >= $x1 - 0.001 && [microns [$row_box xMax]] <= $x2 + 0.001 &&
        [microns [$row_box yMin]] < $y2 && [microns [$row_box yMax]] > $y1} {
      odb::dbRow_destroy $row
    }
  }
}
set bank_top [expr {$bank_y + $bank_height}]
foreach {west east} $pair_boxes {
  blockage [lindex $west 1] [expr {$bank_y - $halo}] [lindex $east 0] [expr {$bank_top + $halo}]
}
# The gaps between the hub and the fourth and fifth banks, as tall as the
# banks, take no cells: the hub's wires to the west and east banks turn there
# from the hub's own rows to the tracks over the banks and the strips.
# Their rows are cut as well, so that no tap or end cap lands under the
# blockage.
proc cut_row_span {x1 y1 x2 y2} {
  lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }] x1 y1 x2 y2
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    set name [$row getName]
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_first [expr {($x2 - $origin_x + $step - 1) / $step}]
    if {$east_first < $count} {
      odb::dbRow_create $::block ${name}_e $site [expr {$origin_x + $east_first * $step}] $origin_y $orient \
        HORIZONTAL [expr {$count - $east_first}] $step
    }
  }
}
if {$hub_gap > 0} {
  set west_bank_edge [lindex $pair_boxes 1 1]
  set east_bank_edge [lindex $pair_boxes 2 0]
  set gap_boxes [list \
    [list $west_bank_edge [expr {$bank_y - $halo}] [expr {$west_bank_edge + $hub_gap}] [expr {$bank_top + $halo}]] \
    [list [expr {$east_bank_edge - $hub_gap}] [expr {$bank_y - $halo}] $east_bank_edge [expr {$bank_top + $halo}]]]
  foreach box $gap_boxes {
    blockage {*}$box
    cut_row_span {*}$box
  }
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Pins. The band's ends take the streams on M4, the channels take the
# front-end bus on M3, and the other south pins run on M7 over the lower
# lanes, clear of the top's M7 straps.
proc pin_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name -1]
}
proc by_pin {a b} {
  lassign [pin_key $a] base_a bit_a
  lassign [pin_key $b] base_b bit_b
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  expr {$bit_a - $bit_b}
}
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend ports [$term getName] }
}
proc take {patterns} {
  set found {}
  set left {}
  foreach name $::ports {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern [lindex [pin_key $name] 0]]} { set hit 1 }
    }
    if {$hit} { lappend found $name } else { lappend left $name }
  }
  set ::ports $left
  if {![llength $found]} { error "no port matches $patterns" }
  lsort -command by_pin $found
}
proc track_pitch {layer} {
  expr {[[$::tech findLayer $layer] getPitch] / double($::dbu)}
}
proc track_offset {layer vertical} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set origins [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  expr {[lindex $origins 0] / double($::dbu)}
}
proc on_track {value layer vertical} {
  set pitch [track_pitch $layer]
  set offset [track_offset $layer $vertical]
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Streams: a group at each end of the band, spread over its middle
set pin_depth 0.2
proc place_edge_group {names x low high} {
  set pitch [track_pitch M4]
  set count [llength $names]
  set step [expr {max($pitch, floor(($high - $low) / $count / $pitch) * $pitch)}]
  set y [on_track [expr {($low + $high - ($count - 1) * $step) / 2}] M4 0]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $::pin_depth 0.024]
    set y [expr {$y + $step}]
  }
}
set band_low [expr {$lane_height + 2}]
set band_mid [expr {$die_height / 2}]
set band_high [expr {$upper_y - 2}]
set west_x [expr {$pin_depth / 2}]
set east_pin_x [expr {$die_width - $pin_depth / 2}]
place_edge_group [take s_pix_*] $west_x $band_mid $band_high
place_edge_group [take s_ref_*] $west_x $band_low $band_mid
place_edge_group [take m_diff_*] $east_pin_x $band_mid $band_high
place_edge_group [take m_spec_*] $east_pin_x $band_low $band_mid

# Front-end bus: one M3 track a bit, centred on the channels, bit 0 west.
# M3 leaves the channels' M5 straps alone.
set fe_in [take fe_in]
set fe_out [take fe_out]
set fe_pitch [track_pitch M3]
set fe_x [on_track [expr {($lane_width + $east_x - ([llength $fe_in] - 1) * $fe_pitch) / 2}] M3 1]
if {$fe_x < $lane_width || $fe_x + ([llength $fe_in] - 1) * $fe_pitch > $east_x} {
  error "front-end bus wider than the channel"
}
foreach in_name $fe_in out_name $fe_out {
  place_pin -pin_name $in_name -layer M3 -location [list $fe_x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list 0.018 $pin_depth]
  place_pin -pin_name $out_name -layer M3 -location [list $fe_x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.018 $pin_depth]
  set fe_x [expr {$fe_x + $fe_pitch}]
}

# South pins over the lower lanes on M7, every fourth track, skipping the
# straps of the power grid. Clock, resets, test and the chains of the top and
# the west lanes go outward from the channel to the west, the chains of the
# east lanes and AXI4-Lite outward to the east.
set strap_width $::env(M7_STRAP_WIDTH)
set strap_pitch $::env(M7_STRAP_PITCH)
set strap_offset $::env(M7_STRAP_OFFSET)
proc clear_of_straps {x} {
  set keep [expr {$::strap_width / 2 + 0.15}]
  foreach start [list $::strap_offset [expr {$::strap_offset + $::strap_pitch / 2}]] {
    set phase [expr {fmod($x - $start, $::strap_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $::strap_pitch}] }
    if {$phase < $keep || $::strap_pitch - $phase < $keep} { return 0 }
  }
  return 1
}
proc place_south_group {names x direction} {
  set step [expr {4 * [track_pitch M7]}]
  set x [on_track $x M7 1]
  foreach name $names {
    while {![clear_of_straps $x]} { set x [expr {$x + $direction * $step}] }
    if {$x < 1 || $x > $::die_width - 1} { error "south edge full at $name" }
    place_pin -pin_name $name -layer M7 -location [list $x [expr {$::pin_depth / 2}]] \
      -pin_size [list 0.032 $::pin_depth]
    set x [expr {$x + $direction * $step}]
  }
}
set west_chains {}
set east_chains {}
foreach name [concat [take scan_in] [take scan_out]] {
  # Chains 4 + 4l to 7 + 4l belong to lane l, and lanes 1 and 3 are the east ones
  set chain [lindex [pin_key $name] 1]
  if {$chain >= 4 && (($chain - 4) / 4) % 2 == 1} { lappend east_chains $name } else { lappend west_chains $name }
}
set control [concat [take {clk rst_n reg_phase}] [take {test_mode scan_en}] $west_chains]
place_south_group $control [expr {$lane_width - 1}] -1
place_south_group [concat $east_chains [take s_axil_*]] [expr {$east_x + 1}] 1
if {[llength $ports]} {
  error "ports without a place: $ports"
}

save_stage 1_floorplan
