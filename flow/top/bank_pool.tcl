# The bank pool's grant rule on the routed top, as a gate-level change.
#
# The top is laid out from the RTL without the test grant's term
# test_tile != ref_tile (TOP_LAYOUT_PATCH in flow/top/top.mk). In the bank
# manager test_req_q is read only by test_hit:
#
#   test_hit = test_req_q[turn] && (test_seq_q[turn] == test_tile)
#              && (test_tile != ref_tile) && (free != 0)
#
# so the term goes in by giving every reader of a test_req_q register
# test_req_q[l] && (test_tile != ref_tile) in place of the register's output.
# The registers hold their complement (QN), so each reader gets
#
#   QN | eq,  eq = (test_tile == ref_tile)
#                = NOR(OR4(x[3:0]), OR4(x[7:4])),  x[i] = XOR(test_tile[i], ref_tile[i])
#
# from the complements of test_tile and ref_tile, whose XOR is the same. The
# OR stands after any buffers that carry QN, by the logic it feeds, since a
# register can sit by its lane's pins far from the bank manager's logic.
# Scan links (SI) keep the register's own output. The new cells are placed
# by the cells they join, with every other cell held; the nets whose pins
# changed are routed anew and every other wire stays. Then the routed hooks
# repair on extracted wires, as the route stage does.
# Sign-off's equiv and rtl checks compare the result with the RTL.

source $::env(FLOW_COMMON)/setup.tcl
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
foreach hook $::env(STAGE_HOOKS) { source $hook }
set_propagated_clock [all_clocks]
set_routing_layers -clock $::env(CLOCK_LAYERS)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set prefix bank_pool_eco
set xor_cell $::env(BANK_POOL_XOR)
set or4_cell $::env(BANK_POOL_OR4)
set nor2_cell $::env(BANK_POOL_NOR2)
set or2_cell $::env(BANK_POOL_OR2)
set new_cells {}
set new_nets {}
set log [open $reports/7_bank_pool.changes.rpt w]

proc bp_fail {message} {
  error "bank_pool: $message"
}

proc bp_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { bp_fail "no register $name" }
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { bp_fail "$name has no connected QN" }
  return $iterm
}

# Nets take the prefix ${prefix}_n_ and cells ${prefix}_, since a netlist
# can't hold a net and a cell of one name
proc bp_net {name} {
  if {[$::block findNet $name] ne "NULL"} { bp_fail "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $name
  return $net
}

# A cell of master $master named $name with its pins on the given nets
# (pin net ...), placed at the mean of the cells it joins, or of $anchors
proc bp_cell {name master pins {anchors {}}} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { bp_fail "no cell $master" }
  if {[$::block findInst $name] ne "NULL"} { bp_fail "cell $name exists already" }
  set inst [odb::dbInst_create $::block $lib_master $name]
  set xs {}
  set ys {}
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { bp_fail "$master has no pin $pin" }
    foreach other [$net getITerms] {
      set o [$other getInst]
      if {$o eq $inst || ![$o isPlaced]} { continue }
      lassign [$o getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $iterm connect $net
  }
  if {[llength $anchors]} {
    set xs {}
    set ys {}
    foreach o $anchors {
      lassign [$o getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { bp_fail "$name joins no placed cell" }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $name
  return $inst
}

# Where a register's value meets logic: each net that carries it, from the
# register's own output through any buffers, with the pins of logic on that
# net. Scan links (SI) are no logic and keep the value as it is.
proc bp_readers {net} {
  set points {}
  set logic {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { continue }
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
          set points [concat $points [bp_readers [$o getNet]]]
        }
      }
      continue
    }
    lappend logic $iterm
  }
  if {[llength $logic]} { set points [linsert $points 0 [list $net $logic]] }
  return $points
}

# The global route's incremental session records the edits that follow
global_route -start_incremental

set bm $::env(BANK_MANAGER)
# x[i] = test_tile[i] ^ ref_tile[i], from both complements
set x_nets {}
for {set i 0} {$i < 8} {incr i} {
  set t [[bp_register "$bm.test_tile\[$i\]\$_DFFE_PP_"] getNet]
  set r [[bp_register "$bm.ref_tile\[$i\]\$_DFFE_PP_"] getNet]
  set x [bp_net ${prefix}_n_x$i]
  bp_cell ${prefix}_xor$i $xor_cell [list A $t B $r Y $x]
  lappend x_nets $x
}
set lo [bp_net ${prefix}_n_ne_lo]
set hi [bp_net ${prefix}_n_ne_hi]
bp_cell ${prefix}_or_lo $or4_cell [list A [lindex $x_nets 0] B [lindex $x_nets 1] C [lindex $x_nets 2] D [lindex $x_nets 3] Y $lo]
bp_cell ${prefix}_or_hi $or4_cell [list A [lindex $x_nets 4] B [lindex $x_nets 5] C [lindex $x_nets 6] D [lindex $x_nets 7] Y $hi]
set eq [bp_net ${prefix}_n_eq]
bp_cell ${prefix}_eq $nor2_cell [list A $lo B $hi Y $eq]

# Each test_req_q register's readers take QN | eq, from an OR by them
set moved 0
set gates 0
for {set l 0} {$l < 4} {incr l} {
  set q_iterm [bp_register "$bm.test_req_q\[$l\]\$_DFF_P_"]
  set points [bp_readers [$q_iterm getNet]]
  if {[llength $points] == 0} { bp_fail "test_req_q\[$l\] has no logic reader" }
  set k 0
  foreach point $points {
    lassign $point net logic
    set suffix req$l
    if {[llength $points] > 1} { append suffix _$k }
    set name ${prefix}_$suffix
    set gated [bp_net ${prefix}_n_$suffix]
    set readers {}
    foreach iterm $logic {
      set inst [$iterm getInst]
      lappend readers $inst
      puts $log [format "test_req_q\[%d\]: %s/%s from %s to %s" $l [$inst getName] \
        [[$iterm getMTerm] getName] [$net getName] [$gated getName]]
      $iterm disconnect
      $iterm connect $gated
      incr moved
    }
    bp_cell $name $or2_cell [list A $net B $eq Y $gated] $readers
    incr gates
    incr k
  }
}
global_connect
puts $log "cells added: [llength $new_cells]"
puts $log "nets added: [llength $new_nets]"
puts $log "readers moved: $moved"
close $log
if {[llength $new_cells] != 11 + $gates} { bp_fail "[llength $new_cells] cells added, [expr {11 + $gates}] expected" }
puts "bank_pool: [llength $new_cells] cells, $moved readers moved"

# Legal places for the new cells alone: every other cell stays put
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set log [open $reports/7_bank_pool.changes.rpt a]
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $log [format "%s %s at %.3f %.3f um" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Nets whose pins changed lose their wires and are routed anew, with the new
# nets, from the incremental global route's guides; every other wire stays
set rerouted $new_nets
foreach inst_name $new_cells {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[lsearch -exact $rerouted [$net getName]] < 0} { lappend rerouted [$net getName] }
  }
}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $log "nets routed anew: [llength $rerouted]"
close $log
global_route -end_incremental -congestion_report_file $reports/7_bank_pool.congestion.rpt
detailed_route -output_drc $reports/7_bank_pool.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

# Repair on extracted wires, as after the route stage's detailed routing
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corners 7_bank_pool_edit
report_checks -path_delay max -through [get_pins ${prefix}_eq/Y] -digits 1 \
  -fields {slew cap fanout} > $reports/7_bank_pool.paths.rpt
foreach hook $::env(ROUTED_HOOKS) { source $hook }
report_stage 7_bank_pool
report_corners 7_bank_pool
report_checks -path_delay max -through [get_pins ${prefix}_eq/Y] -digits 1 \
  -fields {slew cap fanout} >> $reports/7_bank_pool.paths.rpt
set antennas [check_antennas -report_file $reports/7_bank_pool.antenna.rpt]
puts "bank_pool: $antennas antenna violations"
save_stage 7_bank_pool
