# Scan insertion on the database: flop swap, stitching by location, enable tree

# The twin has two more pins than the flop, so it takes the flop's place and name
# as a new instance, with SE on scan_en
proc scan_replace {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin_inst [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin_inst findITerm SE] connect [$block findNet scan_en]
  odb::dbInst_destroy $inst
  $twin_inst rename $name
}

# Every flop becomes its scan twin. DFFHQNxN and SDFHxN share CLK, D and QN, and
# SDFH stores the complement of SI, so each chain inverts at every stage.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set clock_gates 0
  set macro_gates 0
  set test_mode [$block findNet test_mode]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$twin eq "NULL"} {
        error "scan: no twin for [$inst getName] ($name)"
      }
      scan_replace $inst $twin
      incr swapped
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    } elseif {[regexp {^ICG} $name]} {
      # Inferred clock gates are held open in test mode. A macro's own gate
      # stays shut in shift, so that no write reaches an SRAM: it keeps its
      # tie.
      if {[drives_macro_only $inst]} {
        incr macro_gates
        continue
      }
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $test_mode
      incr clock_gates
    }
  }
  puts "scan: $swapped flops swapped, $clock_gates clock gates on test_mode, $macro_gates macro gates kept"
  return $swapped
}

proc drives_macro_only {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return 0 }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
    incr sinks
  }
  expr {$sinks > 0}
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in serpentine order over horizontal strips of the core
proc scan_order {strip_um} {
  set block [ord::get_db_block]
  set strip [expr {round($strip_um * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_center $inst] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Flops nearest each scan_out[k] pin, one a chain, taken out of the order
proc scan_port_ends {chains flops_name} {
  upvar $flops_name flops
  set block [ord::get_db_block]
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
    set box [$pin getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $flops]} {incr i} {
      if {[spare_is [lindex $flops $i]]} continue
      lassign [scan_center [lindex $flops $i]] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend ends [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }
  return $ends
}

# A chain's first and last flops stay functional ones, so spares sit only
# inside chains and the flops at the scan ports are those of a base without them
proc scan_functional_ends {flops} {
  set first [lsearch -exact -not [lmap inst $flops { spare_is $inst }] 1]
  if {$first > 0} {
    set flops [linsert [lreplace $flops $first $first] 0 [lindex $flops $first]]
  }
  set flags [lmap inst $flops { spare_is $inst }]
  set last [expr {[llength $flags] - 1 - [lsearch -exact -not [lreverse $flags] 1]}]
  if {$last < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  }
  return $flops
}

proc spare_is {inst} {
  string match spare_* [$inst getName]
}

# Cut the ordered flops into chains of equal length, scan_in[k] to scan_out[k].
# With ends_at_ports, each chain ends on the flop nearest its scan_out pin, so
# that the functional-mode path to the port is short.
proc scan_stitch {chains strip_um {ends_at_ports 0}} {
  set block [ord::get_db_block]
  set flops [scan_order $strip_um]
  set ends {}
  if {$ends_at_ports} {
    set ends [scan_port_ends $chains flops]
  }
  set count [llength $flops]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    if {$ends_at_ports} {
      lappend members [lindex $ends $chain]
    }
    set members [scan_functional_ends $members]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [scan_net_of [$inst findITerm QN]]
    }

    # The port's own buffer now repeats the last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
      $port disconnect
      $port connect $port_net
      set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
      [$driver findITerm Y] connect $port_net
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
    puts "scan: chain $chain has [llength $members] flops, the last [[lindex $members end] getName]"
  }
}

# scan_en drives every SE pin through a tree of buffers, each of at most fanout
# loads, grouped in the chain order so that each group is compact
proc scan_enable_tree {fanout strip_um} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster BUFx4_ASAP7_75t_R]
  set sinks {}
  foreach inst [scan_order $strip_um] {
    lappend sinks [$inst findITerm SE]
  }
  set level 0
  while {[llength $sinks] > $fanout} {
    set drivers {}
    for {set i 0} {$i < [llength $sinks]} {incr i $fanout} {
      set group [lrange $sinks $i [expr {$i + $fanout - 1}]]
      set name "scan_enable_${level}_[expr {$i / $fanout}]"
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm Y] connect $net
      set xs 0
      set ys 0
      foreach sink $group {
        $sink disconnect
        $sink connect $net
        lassign [scan_center [$sink getInst]] x y
        incr xs $x
        incr ys $y
      }
      $inst setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $inst setPlacementStatus PLACED
      lappend drivers [$inst findITerm A]
    }
    set sinks $drivers
    incr level
  }
  set root [$block findNet scan_en]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $root
  }
  puts "scan: scan_en tree of $level levels"
}

# Chain k as stitched: its flops from scan_in[k] to scan_out[k]. Port and
# repair buffers and inverters on the way are stepped over.
proc scan_next_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return ""
}

proc scan_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set seen {}
  while {[set inst [scan_next_flop $net]] ne ""} {
    if {[dict exists $seen [$inst getName]]} {
      error "scan: chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] < 3} {
    error "scan: chain $chain has [llength $flops] flops"
  }
  return $flops
}

# Late clock arrival of a flop at the given scene
proc scan_clock_arrival {inst scene} {
  set pin [get_pins [$inst getName]/CLK]
  sta::with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "scan: no clock arrival at [$inst getName]/CLK"
  }
  return $late
}

# Reorder the inside of every chain once the tree is built. Each chain keeps
# its flops and its first and last flop, which sit by the scan ports. Links
# between flops of one leaf net need no hold buffers, and a link whose capture
# flop is clocked more than skew_limit ps after its launch flop at the hold
# corner needs them most, so the order prices both. The chains' total link
# length may not grow.
proc scan_restitch {chains scene skew_limit late_um leaf_um work} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  file mkdir $work
  set stale {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [scan_chain $chain]
    set table [open $work/chain$chain.tsv w]
    foreach inst $flops {
      lassign [[$inst findITerm QN] getAvgXY] found qn_x qn_y
      lassign [[$inst findITerm SI] getAvgXY] found si_x si_y
      set leaf [[[$inst findITerm CLK] getNet] getName]
      puts $table [join [list [$inst getName] $qn_x $qn_y $si_x $si_y $leaf [scan_clock_arrival $inst $scene]] " "]
    }
    close $table
    set summary [exec python3 $::env(FLOW_COMMON)/scan_order.py $work/chain$chain.tsv \
      --skew-limit $skew_limit --late-cost [expr {$late_um * $dbu}] --leaf-cost [expr {$leaf_um * $dbu}] \
      --out $work/chain$chain.order]
    puts "scan: chain $chain of [llength $flops] flops, $summary"

    set order {}
    set handle [open $work/chain$chain.order]
    foreach name [split [string trim [read $handle]] "\n"] {
      lappend order [$block findInst $name]
    }
    close $handle
    if {[llength $order] != [llength $flops]} {
      error "scan: chain $chain came back with [llength $order] flops"
    }

    # Relink SI pins
    for {set i 1} {$i < [llength $order]} {incr i} {
      set from [lindex $order [expr {$i - 1}]]
      set si [[lindex $order $i] findITerm SI]
      set net [scan_net_of [$from findITerm QN]]
      set previous [$si getNet]
      if {$previous ne "NULL" && [$previous getName] eq [$net getName]} continue
      if {$previous ne "NULL"} { lappend stale [$previous getName] }
      $si disconnect
      $si connect $net
    }
  }

  # Buffers and inverters that fed only SI pins of the old order
  set removed 0
  while {[llength $stale]} {
    set name [lindex $stale 0]
    set stale [lrange $stale 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stale [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan: $removed cells of the old links removed"
}
