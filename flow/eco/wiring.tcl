# Wiring of single nets for a change by metal only

# A piece of wiring is {segment layer x1 y1 x2 y2 extension width}, {via
# layer x y name} or {rect layer x y dx1 dy1 dx2 dy2}, in database units. A
# segment's extension and width are empty where the layer's own apply.

proc wire_steps {wire} {
  set opcodes [dict create]
  foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set odb::dbWireDecoder_$kind] $kind
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set kind [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $kind {
      PATH { lappend steps [list path [[$decoder getLayer] getName]] }
      JUNCTION { lappend steps [list junction [$decoder getJunctionValue]] }
      POINT { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      POINT_EXT { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      TECH_VIA { lappend steps [list via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      RECT { lappend steps [list rect {*}[$decoder getRect]] }
      RULE { lappend steps [list rule [[$decoder getRule] getWidth]] }
      ITERM - BTERM {}
      default { error "eco: [[$wire getNet] getName] has wiring of kind $kind, which the stage does not handle" }
    }
  }
  return $steps
}

proc wire_pieces {steps} {
  set tech [[ord::get_db] getTech]
  set pieces {}
  set points [dict create]
  set layer ""
  set last ""
  set width ""
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set last ""
        set width ""
      }
      rule {
        set width [lindex $step 1]
      }
      junction {
        lassign [dict get $points [lindex $step 1]] x y layer
        set last [list $x $y]
      }
      point {
        lassign $step kind junction x y extension
        if {$last ne ""} { lappend pieces [list segment $layer {*}$last $x $y $extension $width] }
        set last [list $x $y]
        dict set points $junction [list $x $y $layer]
      }
      via {
        lassign $step kind junction name
        set via [$tech findVia $name]
        lappend pieces [list via $layer {*}$last $name]
        dict set points $junction [list {*}$last $layer]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      rect {
        lappend pieces [list rect $layer {*}$last {*}[lrange $step 1 4]]
      }
    }
  }
  return $pieces
}

proc net_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  wire_pieces [wire_steps $wire]
}

# Metal of a piece as {layer x1 y1 x2 y2}
proc piece_boxes {piece} {
  set tech [[ord::get_db] getTech]
  lassign $piece kind layer x y
  switch $kind {
    segment {
      lassign $piece kind layer x1 y1 x2 y2 extension width
      if {$width eq ""} { set width [[$tech findLayer $layer] getWidth] }
      set half [expr {$width / 2}]
      return [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
    }
    via {
      set boxes {}
      foreach box [[$tech findVia [lindex $piece 4]] getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      return $boxes
    }
    rect {
      lassign [lrange $piece 4 7] dx1 dy1 dx2 dy2
      return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
}

proc pin_boxes {iterm} {
  lmap geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer x1 y1 x2 y2
    foreach b $second {
      lassign $b other u1 v1 u2 v2
      if {$layer eq $other && $u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} { return 1 }
    }
  }
  return 0
}

proc encode_pieces {net pieces {append 0}} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  if {$append} {
    $encoder append [$net getWire]
  } else {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength $pieces]} return
    $encoder begin [odb::dbWire_create $net]
  }
  foreach piece $pieces {
    lassign $piece kind layer x y
    $encoder newPath [$tech findLayer $layer] ROUTED
    switch $kind {
      segment {
        lassign $piece kind layer x1 y1 x2 y2 extension
        $encoder addPoint $x1 $y1
        if {$extension eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $extension }
      }
      via {
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia [lindex $piece 4]]
      }
      rect {
        $encoder addPoint $x $y
        $encoder addRect {*}[lrange $piece 4 7]
      }
    }
  }
  $encoder end
}

proc piece_neighbours {boxes} {
  set neighbours [dict create]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} { dict set neighbours $i {} }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }
  return $neighbours
}

# Pieces of wiring that hang together, by their metal or through a pin, each
# as a list of piece indices
# A tap on a long segment is cut to 1 um of it around the point nearest the
# pins to be routed: along the whole segment, the router joined one branch
# to it at two places, which closed a ring with the old metal
proc tap_window {box places} {
  lassign $box layer x1 y1 x2 y2
  set half [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  set xs 0.0
  set ys 0.0
  foreach place $places {
    lassign $place x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {round($xs / [llength $places])}]
  set y [expr {round($ys / [llength $places])}]
  if {$x2 - $x1 > 2 * $half && $x2 - $x1 >= $y2 - $y1} {
    set x [expr {min(max($x, $x1 + $half), $x2 - $half)}]
    return [list $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
  }
  if {$y2 - $y1 > 2 * $half && $y2 - $y1 > $x2 - $x1} {
    set y [expr {min(max($y, $y1 + $half), $y2 - $half)}]
    return [list $layer $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
  }
  return $box
}

proc wire_parts {pieces pins} {
  set boxes [lmap piece $pieces { piece_boxes $piece }]
  set neighbours [piece_neighbours $boxes]
  foreach pin $pins {
    set touching {}
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      if {[boxes_touch [lindex $boxes $i] $pin]} { lappend touching $i }
    }
    foreach i $touching {
      foreach j $touching {
        if {$i != $j} { dict lappend neighbours $i $j }
      }
    }
  }
  set seen [dict create]
  set parts {}
  dict for {start links} $neighbours {
    if {[dict exists $seen $start]} continue
    set part {}
    set todo [list $start]
    dict set seen $start 1
    while {[llength $todo]} {
      set todo [lassign $todo i]
      lappend part $i
      foreach j [dict get $neighbours $i] {
        if {![dict exists $seen $j]} {
          dict set seen $j 1
          lappend todo $j
        }
      }
    }
    lappend parts $part
  }
  return $parts
}

# The scratch session routes from pins to taps. Each separate part of a net's
# wiring gets a tap on its metal nearest the pins to reach, on the ECO layers,
# and the pins that no part reaches are routed to. A part with no metal there
# goes, and its pins are routed to as well.
proc net_taps {net} {
  lassign [split $::env(ECO_LAYERS) -] low high
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $low] getRoutingLevel]
  set high [[$tech findLayer $high] getRoutingLevel]
  set pieces [net_pieces $net]
  set boxes [lmap piece $pieces { piece_boxes $piece }]
  set parts [wire_parts $pieces [lmap iterm [$net getITerms] { pin_boxes $iterm }]]
  set route {}
  set places {}
  set wired [concat {*}$boxes]
  foreach iterm [$net getITerms] {
    if {[boxes_touch $wired [pin_boxes $iterm]]} continue
    lappend route [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    lappend places [list $x $y]
  }
  if {![llength $places]} {
    set places [lmap iterm [$net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
  }
  set taps {}
  set dropped {}
  foreach part $parts {
    set best ""
    foreach i $part {
      set segment [expr {[lindex $pieces $i 0] eq "segment"}]
      foreach box [lindex $boxes $i] {
        lassign $box layer x1 y1 x2 y2
        set layer [$tech findLayer $layer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} continue
        set distance 0
        foreach place $places {
          lassign $place x y
          incr distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
        }
        # Segments first, via pads only where a part has no segment
        set rank [expr {$distance + ($segment ? 0 : 1e12)}]
        if {$best eq "" || $rank < $best_rank} {
          set best $box
          set best_rank $rank
        }
      }
    }
    if {$best ne ""} {
      lappend taps [tap_window $best $places]
      continue
    }
    lappend dropped {*}$part
    foreach iterm [$net getITerms] {
      if {[boxes_touch [concat {*}[lmap i $part { lindex $boxes $i }]] [pin_boxes $iterm]]} {
        lappend route [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $dropped]} {
    set kept {}
    for {set i 0} {$i < [llength $pieces]} {incr i} {
      if {[lsearch -exact $dropped $i] < 0} { lappend kept [lindex $pieces $i] }
    }
    encode_pieces $net $kept
  }
  list [lsort -unique $route] $taps
}

# Whether a marker of the scratch session lies only between held metal and
# the obstructions that stand for the clock nets' wider spacing, or between a
# net's held wiring and the pins that came off the net for that session
proc own_marker {sources box changes route_pins} {
  set nets {}
  foreach source $sources {
    if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
  }
  if {[lsearch -glob $sources obstruction*] >= 0} {
    foreach name $nets {
      if {[dict exists $changes $name]} { return 0 }
    }
    return 1
  }
  if {[llength $nets] != 1} { return 0 }
  set name [lindex $nets 0]
  if {![dict exists $changes $name] || [[[ord::get_db_block] findNet $name] getWire] eq "NULL"} {
    return 0
  }
  set kept {}
  set old_pins {}
  set old_insts {}
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {[lsearch -exact [dict get $route_pins $name] $pin] >= 0} continue
    lappend kept $iterm
    lappend old_pins [string map {\\ {}} [join $pin /]]
    lappend old_insts [string map {\\ {}} [lindex $pin 0]]
  }
  set others 0
  foreach source $sources {
    if {[string match net:* $source]} continue
    incr others
    if {[string match iterm:* $source] && [lsearch -exact $old_pins [string range $source 6 end]] >= 0} continue
    if {[string match inst:* $source] && [lsearch -exact $old_insts [string range $source 5 end]] >= 0} continue
    return 0
  }
  if {$others} { return 1 }
  # Metal of the net alone is its own where it lies on one of those pins
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  foreach iterm $kept {
    set pin [$iterm getBBox]
    if {$x1 <= [$pin xMax] + 100 && $x2 >= [$pin xMin] - 100 && $y1 <= [$pin yMax] + 100 && $y2 >= [$pin yMin] - 100} {
      return 1
    }
  }
  return 0
}

# A branch drawn over a segment of the old wiring doubles that metal, and one
# that meets the old wiring away from its nodes joins it by overlap alone;
# both read as faults of the wiring. The part of a branch segment that lies
# on an old segment is dropped, an end inside an old via's pad moves to the
# via's centre, an end inside an old segment crossing it moves to that
# segment's centre line, a via drawn again is dropped, and a new via just
# past the end of an old segment gets a short segment to it, unless the
# branch draws that segment itself (twice drawn, it reads as an overlap).
# All of it stays within metal that is there already.
proc branch_pieces {pieces old} {
  set kept {}
  foreach piece $pieces {
    lassign $piece kind layer x1 y1
    if {$kind eq "via"} {
      set again 0
      foreach other $old {
        if {[lindex $other 0] eq "via" && [lrange $other 2 4] eq [lrange $piece 2 4]} { set again 1 }
      }
      if {$again} continue
      lappend kept $piece
      foreach join [via_joins $piece $old] {
        if {![segment_drawn $join $pieces]} { lappend kept $join }
      }
      continue
    }
    if {$kind ne "segment"} {
      lappend kept $piece
      continue
    }
    lassign $piece kind layer x1 y1 x2 y2 extension
    set vertical [expr {$x1 == $x2}]
    set across [expr {$vertical ? $x1 : $y1}]
    set spans [list [lsort -integer [expr {$vertical ? [list $y1 $y2] : [list $x1 $x2]}]]]
    foreach other $old {
      lassign $other other_kind other_layer u1 v1 u2 v2
      if {$other_kind ne "segment" || $other_layer ne $layer} continue
      if {$vertical ? !($u1 == $u2 && $u1 == $across) : !($v1 == $v2 && $v1 == $across)} continue
      lassign [lsort -integer [expr {$vertical ? [list $v1 $v2] : [list $u1 $u2]}]] low high
      set left {}
      foreach span $spans {
        lassign $span a b
        if {$high <= $a || $low >= $b} {
          lappend left $span
          continue
        }
        if {$a < $low} { lappend left [list $a $low] }
        if {$high < $b} { lappend left [list $high $b] }
      }
      set spans $left
    }
    set nodes [wire_nodes $old $layer]
    foreach span $spans {
      lassign $span a b
      foreach end {a b} {
        set along [set $end]
        set point [expr {$vertical ? [list $across $along] : [list $along $across]}]
        if {[lsearch -exact $nodes $point] >= 0} continue
        set crossing [crossing_line $old $layer $point $vertical]
        if {$crossing ne ""} {
          set $end $crossing
          continue
        }
        set best ""
        foreach other $old {
          lassign $other other_kind other_layer u v
          if {$other_kind ne "via" || ($vertical ? $u != $across : $v != $across)} continue
          set centre [expr {$vertical ? $v : $u}]
          set reach [via_reach [lindex $other 4] $layer $vertical]
          if {$reach eq "" || abs($along - $centre) > $reach} continue
          if {$best eq "" || abs($along - $centre) < abs($along - $best)} { set best $centre }
        }
        if {$best ne ""} { set $end $best }
      }
      if {$a == $b} continue
      if {$vertical} {
        lappend kept [list segment $layer $across $a $across $b $extension]
      } else {
        lappend kept [list segment $layer $a $across $b $across $extension]
      }
    }
  }
  return $kept
}

# Whether a marker's box in um comes within a distance in um of any of the
# boxes, each {layer x1 y1 x2 y2} in database units, on any layer
proc near_boxes {box boxes distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set grow [expr {round($distance * $dbu)}]
  foreach other $boxes {
    lassign $other layer u1 v1 u2 v2
    if {$x1 - $grow <= $u2 && $x2 + $grow >= $u1 && $y1 - $grow <= $v2 && $y2 + $grow >= $v1} { return 1 }
  }
  return 0
}

# Whether a segment of the pieces on the same layer and line covers a segment
proc segment_drawn {segment pieces} {
  lassign $segment kind layer x1 y1 x2 y2
  set vertical [expr {$x1 == $x2}]
  lassign [lsort -integer [expr {$vertical ? [list $y1 $y2] : [list $x1 $x2]}]] low high
  foreach piece $pieces {
    lassign $piece other_kind other_layer u1 v1 u2 v2
    if {$other_kind ne "segment" || $other_layer ne $layer} continue
    if {$vertical ? !($u1 == $u2 && $u1 == $x1) : !($v1 == $v2 && $v1 == $y1)} continue
    lassign [lsort -integer [expr {$vertical ? [list $v1 $v2] : [list $u1 $u2]}]] a b
    if {$a <= $low && $high <= $b} { return 1 }
  }
  return 0
}

# Centre line of an old segment on a layer that crosses a branch end, along
# the branch, or empty
proc crossing_line {old layer point vertical} {
  lassign $point x y
  foreach other $old {
    lassign $other kind other_layer u1 v1 u2 v2
    if {$kind ne "segment" || $other_layer ne $layer} continue
    if {$vertical && $v1 == $v2 && [box_holds [lindex [piece_boxes $other] 0] $x $y]} { return $v1 }
    if {!$vertical && $u1 == $u2 && [box_holds [lindex [piece_boxes $other] 0] $x $y]} { return $u1 }
  }
  return ""
}

proc box_holds {box x y} {
  lassign $box layer x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# Segments that join a new via to the end of an old segment whose metal its
# pad overlaps, where the via's centre lies just past that end
proc via_joins {via old} {
  set joins {}
  lassign $via kind via_layer x y name
  foreach box [piece_boxes $via] {
    set layer [lindex $box 0]
    foreach other $old {
      lassign $other other_kind other_layer u1 v1 u2 v2 extension
      if {$other_kind ne "segment" || $other_layer ne $layer} continue
      if {$u1 == $u2 && $u1 == $x} {
        lassign [lsort -integer [list $v1 $v2]] low high
        if {$y >= $low && $y <= $high} continue
        set end [expr {$y < $low ? $low : $high}]
        if {![boxes_touch [list $box] [piece_boxes $other]]} continue
        lappend joins [list segment $layer $x $end $x $y {}]
      } elseif {$v1 == $v2 && $v1 == $y} {
        lassign [lsort -integer [list $u1 $u2]] low high
        if {$x >= $low && $x <= $high} continue
        set end [expr {$x < $low ? $low : $high}]
        if {![boxes_touch [list $box] [piece_boxes $other]]} continue
        lappend joins [list segment $layer $end $y $x $y {}]
      }
    }
  }
  return $joins
}

# Points of old wiring on a layer where a branch may end: ends of segments and
# centres of vias with a pad on that layer
proc wire_nodes {pieces layer} {
  set nodes {}
  foreach piece $pieces {
    lassign $piece kind piece_layer x1 y1 x2 y2
    if {$kind eq "segment" && $piece_layer eq $layer} {
      lappend nodes [list $x1 $y1] [list $x2 $y2]
    } elseif {$kind eq "via" && [via_reach [lindex $piece 4] $layer 0] ne ""} {
      lappend nodes [list $x1 $y1]
    }
  }
  return $nodes
}

# Half the length of a via's pad on a layer along a segment's direction
proc via_reach {name layer vertical} {
  foreach box [[[[ord::get_db] getTech] findVia $name] getBoxes] {
    if {[[$box getTechLayer] getName] ne $layer} continue
    return [expr {$vertical ? max(-[$box yMin], [$box yMax]) : max(-[$box xMin], [$box xMax])}]
  }
  return ""
}

proc shape_group {parent_name item} {
  upvar $parent_name parent
  while {[dict get $parent $item] ne $item} { set item [dict get $parent $item] }
  return $item
}

# Pins of a net left apart from the first one, and pieces of metal that reach no pin
proc net_opens {net} {
  set groups {}
  set pins {}
  set index 0
  foreach piece [net_pieces $net] {
    lappend groups [list piece[incr index] [piece_boxes $piece]]
  }
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend groups [list $name [pin_boxes $iterm]]
    lappend pins $name
  }
  set parent [dict create]
  foreach group $groups { dict set parent [lindex $group 0] [lindex $group 0] }
  set count [llength $groups]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch [lindex $groups $i 1] [lindex $groups $j 1]]} {
        dict set parent [shape_group parent [lindex $groups $i 0]] [shape_group parent [lindex $groups $j 0]]
      }
    }
  }
  set roots [lsort -unique [lmap pin $pins { shape_group parent $pin }]]
  set loose 0
  foreach group $groups {
    set name [lindex $group 0]
    if {[string match piece* $name] && [lsearch -exact $roots [shape_group parent $name]] < 0} { incr loose }
  }
  list [expr {max(0, [llength $roots] - 1)}] $loose
}

# A net's wiring as special wiring of the same net, which the router leaves
# in place and keeps clear of
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
