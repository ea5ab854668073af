# Spare-cell clusters for changes by metal only

# Cells of one cluster, in the order they stand in the row. Each input is tied
# to the cluster's own tie cell: lo for the cells that pass a 0, hi for those
# that invert it, so every output rests at a steady level. Flops are given
# apart, because they need a clock and a place in a scan chain.
set ::spare_mix {
  nand2 NAND2x1_ASAP7_75t_R lo
  nor2  NOR2x1_ASAP7_75t_R  hi
  xor2  XOR2x1_ASAP7_75t_R  lo
  aoi21 AOI21x1_ASAP7_75t_R lo
  oai21 OAI21x1_ASAP7_75t_R hi
  inv0  INVx1_ASAP7_75t_R   hi
  inv1  INVx2_ASAP7_75t_R   hi
  buf   BUFx2_ASAP7_75t_R   lo
  delay0 HB1xp67_ASAP7_75t_R lo
  delay1 HB1xp67_ASAP7_75t_R lo
}
set ::spare_flop_master SDFHx1_ASAP7_75t_R

# Spans of each row that a spare may not take: fixed cells, taps, macros with
# their halos, and placement blockages. Rows are listed bottom up.
proc spare_rows {} {
  set block [ord::get_db_block]
  set segments [dict create]
  foreach row [$block getRows] {
    dict lappend segments [[$row getBBox] yMin] $row
  }
  set levels [lsort -integer [dict keys $segments]]
  set rows [lmap level $levels { dict get $segments $level }]
  set base [lindex $levels 0]
  set height [expr {[[[lindex $rows 0 0] getBBox] yMax] - $base}]
  set busy [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM COVER LOCKED} && ![$master isBlock]
        && ![string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x1 [expr {$x1 - [$halo xMin]}]
      set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]
      set y2 [expr {$y2 + [$halo yMax]}]
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set first [expr {max(0, ($y1 - $base) / $height)}]
    set last [expr {min([llength $rows] - 1, ($y2 - 1 - $base) / $height)}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend busy $index [list $x1 $x2]
    }
  }
  return [dict create rows $rows base $base height $height busy $busy]
}

# Left edge of the free stretch of a row nearest to x that holds width, or empty
proc spare_row_fit {row x width busy} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set free {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $busy] {
    lassign $span bx1 bx2
    # A busy span beyond the row's end still ends the row's last free stretch
    set bx1 [expr {min($bx1, [$box xMax])}]
    if {$bx1 > $start} { lappend free [list $start $bx1] }
    set start [expr {max($start, $bx2)}]
  }
  if {$start < [$box xMax]} { lappend free [list $start [$box xMax]] }

  set best ""
  set best_cost 0
  foreach span $free {
    lassign $span fx1 fx2
    # Whole sites inside the stretch, two sites off its ends for the placement
    # padding of the spare and of its neighbour
    set fx1 [expr {$fx1 + 2 * $site}]
    set fx2 [expr {$fx2 - 2 * $site}]
    set first [expr {$origin_x + (($fx1 - $origin_x + $site - 1) / $site) * $site}]
    set last [expr {$origin_x + (($fx2 - $origin_x - $width) / $site) * $site}]
    if {$last < $first} continue
    set left [expr {$origin_x + (($x - $width / 2 - $origin_x) / $site) * $site}]
    set left [expr {min(max($left, $first), $last)}]
    set cost [expr {abs($left + $width / 2 - $x)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $left
      set best_cost $cost
    }
  }
  return $best
}

# Row level, row and left edge nearest to (x, y) with room for width, searching
# outwards from the row under y
proc spare_spot {x y width rows_name} {
  upvar $rows_name rows
  set count [llength [dict get $rows rows]]
  set base [dict get $rows base]
  set height [dict get $rows height]
  set centre [expr {min($count - 1, max(0, ($y - $base) / $height))}]
  set best ""
  set best_cost 0
  for {set k 0} {$k < 2 * $count} {incr k} {
    set index [expr {$centre + ($k % 2 ? -($k + 1) / 2 : $k / 2)}]
    if {$index < 0 || $index >= $count} continue
    set busy [expr {[dict exists $rows busy $index] ? [dict get $rows busy $index] : {}}]
    foreach row [lindex [dict get $rows rows] $index] {
      set box [$row getBBox]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best ne "" && $dy - $height >= $best_cost} break
      set left [spare_row_fit $row $x $width $busy]
      if {$left eq ""} continue
      set cost [expr {$dy + abs($left + $width / 2 - $x)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $row $left]
        set best_cost $cost
      }
    }
    if {$best ne "" && $dy - $height >= $best_cost} break
  }
  if {$best eq ""} { error "spares: no room near ($x, $y)" }
  return $best
}

proc spare_tie_net {block name tie_master pin} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm $pin] connect $net
  return [list $tie $net]
}

# One cluster at (x, y) in microns, its flops on the given clock nets.
# Returns the cluster's centre in microns.
proc spare_cluster {index x_um y_um flop_clocks rows_name} {
  upvar $rows_name rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [format "spare_%02d" $index]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  lassign [spare_tie_net $block ${prefix}_tie_lo TIELOx1_ASAP7_75t_R L] tie_lo net_lo
  lassign [spare_tie_net $block ${prefix}_tie_hi TIEHIx1_ASAP7_75t_R H] tie_hi net_hi
  set cells [list $tie_lo $tie_hi]
  foreach {kind master tie} $::spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    set net [expr {$tie eq "lo" ? $net_lo : $net_hi}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    lappend cells $inst
  }
  set kept $cells

  # Flops get no dont_touch, which would stop the tree builder
  set scan_enable [$block findNet scan_en]
  set flop 0
  foreach clock $flop_clocks {
    set inst [odb::dbInst_create $block [$db findMaster $::spare_flop_master] ${prefix}_flop$flop]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $net_lo
    [$inst findITerm SE] connect $scan_enable
    lappend cells $inst
    incr flop
  }

  # One row, two free sites between neighbours, which their padding needs
  set width 0
  foreach cell $cells {
    incr width [expr {[[$cell getMaster] getWidth] + 2 * $site}]
  }
  incr width [expr {-2 * $site}]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  lassign [spare_spot $x $y $width rows] row_index row left
  set row_box [$row getBBox]
  set x $left
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$row_box yMin]
    $cell setPlacementStatus FIRM
    incr x [expr {[[$cell getMaster] getWidth] + 2 * $site}]
  }
  set busy [expr {[dict exists $rows busy $row_index] ? [dict get $rows busy $row_index] : {}}]
  lappend busy [list $left [expr {$left + $width}]]
  dict set rows busy $row_index $busy
  # Repair, resizing and buffer removal leave the gates, ties and tie nets
  foreach cell $kept { $cell setDoNotTouch 1 }
  $net_lo setDoNotTouch 1
  $net_hi setDoNotTouch 1
  list [expr {($left + $width / 2.0) / $dbu}] [expr {([$row_box yMin] + [$row_box yMax]) / 2.0 / $dbu}]
}

proc spare_crowded {x_um y_um centres limit_um rows_name} {
  upvar $rows_name rows
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [spare_spot [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] [expr {8 * $dbu}] rows] row_index row left
  set spot_x [expr {($left + 4.0 * $dbu) / $dbu}]
  set spot_y [expr {[[$row getBBox] yMin] / double($dbu)}]
  foreach centre $centres {
    lassign $centre index place cx cy
    if {hypot($cx - $spot_x, $cy - $spot_y) < $limit_um} { return 1 }
  }
  return 0
}

# Centre of the flops whose names start with prefix, in microns
proc spare_module_centre {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_center $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {!$count} { error "spares: no flops under $prefix" }
  list [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}]
}

# Clusters on a grid of pitch_um over the box {x1 y1 x2 y2} in microns, then
# one at the centre of each module in dense, then ring clusters round the
# centre of the module ring at ring_radius_um. Each cluster takes two flops on
# core_clock, but the first ring_register ring clusters put their second flop
# on register_clock. The placed clusters are written to report.
proc spare_clusters {box pitch_um dense ring ring_count ring_radius_um ring_register core_clock register_clock report} {
  set rows [spare_rows]
  set index 0
  set centres {}
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, int(ceil(($x2 - $x1) / $pitch_um)))}]
  set lines [expr {max(1, int(ceil(($y2 - $y1) / $pitch_um)))}]
  set step_x [expr {($x2 - $x1) / $columns}]
  set step_y [expr {($y2 - $y1) / $lines}]
  puts [format "spares: grid of %d by %d over (%.1f %.1f) to (%.1f %.1f)" $columns $lines $x1 $y1 $x2 $y2]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x1 + ($column + 0.5) * $step_x}]
      set y [expr {$y1 + ($line + 0.5) * $step_y}]
      # A grid point over a macro whose nearest room is by a cluster already
      # placed gets none
      if {[spare_crowded $x $y $centres [expr {$pitch_um / 3.0}] rows]} {
        puts [format "spares: grid point (%.1f, %.1f) left out, its room is by another cluster" $x $y]
        continue
      }
      lassign [spare_cluster $index $x $y [list $core_clock $core_clock] rows] cx cy
      lappend centres [list $index grid $cx $cy]
      incr index
    }
  }
  foreach module $dense {
    lassign [spare_module_centre $module] x y
    lassign [spare_cluster $index $x $y [list $core_clock $core_clock] rows] cx cy
    lappend centres [list $index $module $cx $cy]
    incr index
  }
  if {$ring ne ""} {
    lassign [spare_module_centre $ring] x y
    set pi [expr {acos(-1)}]
    for {set k 0} {$k < $ring_count} {incr k} {
      set angle [expr {2 * $pi * $k / $ring_count}]
      set clocks [list $core_clock [expr {$k < $ring_register ? $register_clock : $core_clock}]]
      lassign [spare_cluster $index [expr {$x + $ring_radius_um * cos($angle)}] \
        [expr {$y + $ring_radius_um * sin($angle)}] $clocks rows] cx cy
      lappend centres [list $index ${ring}ring $cx $cy]
      incr index
    }
  }

  set handle [open $report w]
  puts $handle "cluster\tplace\tx_um\ty_um"
  foreach centre $centres {
    lassign $centre cluster place cx cy
    puts $handle [format "%d\t%s\t%.2f\t%.2f" $cluster $place $cx $cy]
  }
  close $handle
  puts "spares: $index clusters, see $report"
}

# Spare flops come off the clock ahead of the tree builder and go on the leaf
# net of their nearest working flop of the same clock once the tree is built.
# Left on, the 52 spare flops of the lane, spread over the core, changed the
# tree's shape and put the gated port registers 31 ps from the mean.
proc spare_detach_clocks {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [spare_is $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { dict lappend roots [$net getName] $inst }
  }
  set detached {}
  foreach inst [$block getInsts] {
    if {![spare_is $inst] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set root [[$clock getNet] getName]
    if {![dict exists $roots $root]} { error "spares: no working flop on $root for [$inst getName]" }
    lappend detached [list $inst $root]
    $clock disconnect
  }
  puts "spares: [llength $detached] spare flops taken off the clock"
  list $detached $roots
}

proc spare_attach_clocks {taken} {
  lassign $taken detached roots
  foreach entry $detached {
    lassign $entry inst root
    lassign [scan_center $inst] x y
    set best ""
    set best_distance 0
    foreach flop [dict get $roots $root] {
      lassign [scan_center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    puts [format "spares: %s on %s beside %s" [$inst getName] [$leaf getName] [$best getName]]
  }
}
