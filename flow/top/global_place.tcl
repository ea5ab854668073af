# Top global placement in fences, with the scan chains stitched by location after it

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
load_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fences. The crossbar's hub registers stay in the middle of the hub between
# the second and third bank pair, and each bank's request and read registers
# stay in its pair's register channel beside their SRAM pins, so every
# crossbar stage spans at most the distance from the hub to a lane pin or to
# the farthest bank. Without them the placer is free to slide a register
# anywhere along its two-pin path, and the far lanes' and banks' stages grow
# past 150 um.
set banks {}
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^u_bank(\d)\W} [$inst getName] -> index]} { dict set banks $index [$inst getBBox] }
  if {[regexp {^u_lane(\d)$} [$inst getName] -> index]} { dict set lanes $index [$inst getBBox] }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [lsort [dict keys $lanes]] ne {0 1 2 3}} {
  error "fences: expected u_bank0..7 and u_lane0..3"
}
set halo [expr {round($::env(FENCE_HALO) * $dbu)}]

# The banks' read pins, from bank 0: all eight are alike
set read_sum 0
set read_count 0
set read_top 0
foreach inst [$block getInsts] {
  if {![regexp {^u_bank0\W} [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      incr read_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr read_count
      set read_top [expr {max($read_top, [$box yMax])}]
    }
  }
}
if {!$read_count} { error "fences: u_bank0 has no rd_out pin" }

proc fence {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $insts]} { error "fence $name: no cells" }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set room [expr {$room + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region $name]
  set used 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "fence %s: %d cells, %.0f of %.0f um2 (%.0f%%)" $name [llength $insts] $used $room \
    [expr {100.0 * $used / $room}]]
}

# Instance names keep the RTL's bit indexes, escaped. The hub's west part
# takes the request registers of the west banks and its east part those of
# the east banks. The return registers, which every bank reaches, take the
# middle column under the lane channels. All three keep to the middle of the
# band, which halves the longest vertical run to a lane or a bank.
set band_middle [expr {([[dict get $lanes 2] yMax] + [[dict get $lanes 0] yMin]) / 2}]
set hub_half_height [expr {round($::env(HUB_HEIGHT) * $dbu / 2)}]
set hub_gap [expr {round($::env(HUB_GAP) * $dbu)}]
set hub_west [expr {[[dict get $banks 3] xMax] + $hub_gap + $halo}]
set hub_east [expr {[[dict get $banks 4] xMin] - $hub_gap - $halo}]
set column_west [[dict get $lanes 0] xMax]
set column_east [[dict get $lanes 1] xMin]
set widths {valid 1 write 1 addr 8 wdata 128}
set hub_cells {west {} middle {} east {}}
set pair_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_crossbar\.hub_(valid|write|addr|wdata)\\?\[(\d+)\\?\]} $name -> field index]} {
    set part [expr {$index / [dict get $widths $field] < 4 ? "west" : "east"}]
  } elseif {[string match u_crossbar.* $name]} {
    set part middle
  } elseif {[regexp {^u_bank(\d)\.(read|request)_} $name -> bank side]} {
    dict lappend pair_cells [expr {$bank / 2}].$side $inst
    continue
  } else {
    continue
  }
  dict lappend hub_cells $part $inst
}

# The request pins of all four lanes, as x limits and the rows they lie on
set request_pins {}
foreach index {0 1 2 3} {
  set lane [$block findInst u_lane$index]
  foreach iterm [$lane getITerms] {
    if {[string match xbar_req_* [[$iterm getMTerm] getName]]} {
      lappend request_pins [lrange [$iterm getAvgXY] 1 2]
    }
  }
}
set pin_xs [lsort -integer [lmap pin $request_pins { lindex $pin 0 }]]
set pin_ys [lsort -integer [lmap pin $request_pins { lindex $pin 1 }]]
set pin_west [lindex $pin_xs 0]
set pin_east [lindex $pin_xs end]
set pin_rise [expr {[lindex $pin_ys end] - $band_middle}]
set pin_fall [expr {$band_middle - [lindex $pin_ys 0]}]

# Every lane drives every hub request register, so a register at (x, y)
# is max(x - pin_west, pin_east - x) + pin_rise + |y - band_middle| from
# its farthest lane pin. The hub's request fences keep that under
# HUB_REACH: they are cut into HUB_STEPS slices, each as tall as its outer
# edge allows and never taller than HUB_HEIGHT.
set reach [expr {round($::env(HUB_REACH) * $dbu) - max($pin_rise, $pin_fall)}]
proc hub_half_height {x reach pin_west pin_east cap} {
  set height [expr {$reach - max($x - $pin_west, $pin_east - $x)}]
  if {$height <= 0} { error "fences: no room within reach of every lane at x = $x" }
  expr {min($height, $cap)}
}
proc hub_steps {x_outer x_inner steps reach pin_west pin_east cap middle} {
  set boxes {}
  for {set step 0} {$step < $steps} {incr step} {
    set a [expr {$x_outer + ($x_inner - $x_outer) * $step / $steps}]
    set b [expr {$x_outer + ($x_inner - $x_outer) * ($step + 1) / $steps}]
    set half [hub_half_height $a $reach $pin_west $pin_east $cap]
    lappend boxes [list [expr {min($a, $b)}] [expr {$middle - $half}] [expr {max($a, $b)}] [expr {$middle + $half}]]
  }
  return $boxes
}

# The return registers centre on the banks' read pins, which sit low on the
# bank edge, so the read side of the hub stays short as well.
set read_middle [expr {$read_sum / $read_count}]
set return_low [expr {max([[dict get $lanes 2] yMax] + $halo, $read_middle - $hub_half_height)}]
fence hub_middle [list [list $column_west $return_low $column_east [expr {$return_low + 2 * $hub_half_height}]]] \
  [dict get $hub_cells middle]

set steps $::env(HUB_STEPS)
set west_boxes [hub_steps $hub_west $column_west $steps $reach $pin_west $pin_east $hub_half_height $band_middle]
set east_boxes [hub_steps $hub_east $column_east $steps $reach $pin_west $pin_east $hub_half_height $band_middle]
fence hub_west $west_boxes [dict get $hub_cells west]
fence hub_east $east_boxes [dict get $hub_cells east]

# Each pair channel is split where the read pins end: the read registers take
# the lower part beside the SRAMs' outputs, the request registers the upper
# part beside their inputs.
foreach pair {0 1 2 3} {
  set left [dict get $banks [expr {2 * $pair}]]
  set right [dict get $banks [expr {2 * $pair + 1}]]
  set x1 [expr {[$left xMax] + $halo}]
  set x2 [expr {[$right xMin] - $halo}]
  fence pair${pair}_read [list [list $x1 [expr {[$left yMin] - $halo}] $x2 $read_top]] [dict get $pair_cells $pair.read]
  fence pair${pair}_request [list [list $x1 $read_top $x2 [expr {[$left yMax] + $halo}]]] \
    [dict get $pair_cells $pair.request]
}

# First global placement. The crossbar's cells keep HUB_PADDING free sites on
# each side, which leaves the hub room for its own wires.
set crossbar_cells {}
foreach inst [$block getInsts] {
  if {[string match u_crossbar.* [$inst getName]]} { lappend crossbar_cells [$inst getName] }
}
if {$::env(HUB_PADDING) > 0} {
  set_placement_padding -instances [get_cells $crossbar_cells] \
    -left $::env(HUB_PADDING) -right $::env(HUB_PADDING)
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Register-clock flops: everything clocked behind the register-clock gate,
# through any buffers or inferred gates on the way
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *clock_reset* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "scan: expected one register-clock gate under the clock and reset unit, found [llength $gates]"
}
set register_gate [lindex $gates 0]

# Spare clusters over the band between the lane pairs, before the chains are
# stitched, so that their flops join the chains of their clock domain
source $::env(FLOW_COMMON)/spares.tcl
set lane_edges [lsort -integer -index 0 [lmap {index box} $lanes { list [$box yMin] [$box yMax] }]]
set band_bottom [expr {max([lindex $lane_edges 0 1], [lindex $lane_edges 1 1]) / double($dbu)}]
set band_top [expr {min([lindex $lane_edges 2 0], [lindex $lane_edges 3 0]) / double($dbu)}]
set core [$block getCoreArea]
spare_clusters [list [expr {[$core xMin] / double($dbu)}] $band_bottom [expr {[$core xMax] / double($dbu)}] $band_top] \
  $::env(SPARE_PITCH) $::env(SPARE_DENSE) $::env(SPARE_RING) $::env(SPARE_RING_COUNT) \
  $::env(SPARE_RING_RADIUS) $::env(SPARE_RING_REGISTER) \
  [[$block findBTerm clk] getNet] [[$register_gate findITerm GCLK] getNet] $::env(STAGE_DIR)/spares.tsv
set register_flops {}
set nets [list [[$register_gate findITerm GCLK] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend register_flops $inst
    } elseif {[regexp {^(ICG|BUF|CKBUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
}
set register_names {}
foreach inst $register_flops { dict set register_names [$inst getName] 1 }
puts "scan: [llength $register_flops] register-clock flops"

# Chains. Chain 0 takes the register-clock flops and chains 1 to 3 share the
# core flops in serpentine order over strips of the band, so every chain
# stays in one clock domain and needs no lockup latch.
set core_flops {}
foreach inst [scan_order $::env(SCAN_STRIP)] {
  if {![dict exists $register_names [$inst getName]]} { lappend core_flops $inst }
}
set ordered_register {}
foreach inst [scan_order $::env(SCAN_STRIP)] {
  if {[dict exists $register_names [$inst getName]]} { lappend ordered_register $inst }
}
proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_net_of [$inst findITerm QN]]
  }

  # The port leaves its tie-off for the last flop of the chain. The tie-off's
  # buffer then drives a net of the port's name and nothing else, which the
  # netlist written from the DEF joins to the port as a second driver, so the
  # buffer and its net go too.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set drivers [$old_net getITerms]
    if {[llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
    }
    if {![llength [$old_net getITerms]]} { odb::dbNet_destroy $old_net }
  }
  puts "scan: chain $chain has [llength $flops] flops"
}
stitch_chain 0 [scan_functional_ends $ordered_register]
set count [llength $core_flops]
foreach chain {1 2 3} {
  set first [expr {($chain - 1) * $count / 3}]
  set last [expr {$chain * $count / 3 - 1}]
  stitch_chain $chain [scan_functional_ends [lrange $core_flops $first $last]]
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
}

scan_enable_tree $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_STRIP)
global_connect

# No second pass. The chains' wires would pull the bank and hub registers
# along the stitching strips, off their crossbar paths, and the enable
# buffers already stand at the centres of their loads.

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
