# Revision 2 of the routed top (WEAK_FIT in ERRORS[2]) from spare cells and existing nets

set eco_block [ord::get_db_block]
set eco_changed_nets {}
set eco_changes [dict create]
set eco_used {}
set eco_errors_word 5

# Cells and nets

proc eco_fail {message} {
  error "eco: $message"
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} { eco_fail "no cell $name" }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc eco_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc eco_master {inst} {
  [$inst getMaster] getName
}

# buffer, inverter or other, from the cell's timing view
proc eco_kind {inst} {
  set cell [lindex [get_lib_cells -quiet */[eco_master $inst]] 0]
  if {$cell eq ""} { return other }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return other
}

proc eco_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  $driver getInst
}

# Repair put buffers and pairs of inverters into many nets. A signal is taken
# back to the net where it is made, and from there every net that carries it
# with the same polarity counts as the signal.
proc eco_root {net} {
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { return $net }
    switch [eco_kind $driver] {
      buffer { set net [lindex [eco_inputs $driver] 0] }
      inverter {
        set before [eco_driver [lindex [eco_inputs $driver] 0]]
        if {$before eq "NULL" || [eco_kind $before] ne "inverter"} { return $net }
        set net [lindex [eco_inputs $before] 0]
      }
      default { return $net }
    }
  }
}

# Nets that carry the signal, or with inverted 1 its complement
proc eco_copies {net {inverted 0}} {
  set root [eco_root $net]
  set copies [expr {$inverted ? {} : [list $root]}]
  set todo [list [list $root 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current flipped
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [eco_kind $inst]
      set out [eco_output_net $inst]
      if {$kind eq "other" || $out eq "NULL"} continue
      set flip [expr {$kind eq "inverter" ? !$flipped : $flipped}]
      if {$flip == $inverted} { lappend copies $out }
      lappend todo [list $out $flip]
    }
  }
  return $copies
}

# Copies that a cell drives, rather than a lane's output pin. The lanes drive
# their status pins weakly, and a branch on such a net slowed the read of
# LANE_STATUS by 61 ps.
proc eco_driven_by_cells {nets} {
  set kept {}
  foreach net $nets {
    set driver [eco_driver $net]
    if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} { lappend kept $net }
  }
  return $kept
}

# Distance from a place to the nearest pin of a net
proc eco_net_distance {net place} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [eco_distance [eco_pin_place $iterm] $place]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

proc eco_nearest {nets place} {
  lindex [lsort -integer -index 1 [lmap net $nets { list $net [eco_net_distance $net $place] }]] 0 0
}

proc eco_same {first second} {
  expr {[eco_root $first] eq [eco_root $second]}
}

# Place of pins and nets in database units

proc eco_pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc eco_inst_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_net_place {net} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [eco_pin_place $iterm] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {!$count} { eco_fail "[$net getName] has no pins" }
  list [expr {round($xs / $count)}] [expr {round($ys / $count)}]
}

proc eco_middle {places} {
  set xs 0.0
  set ys 0.0
  foreach place $places {
    lassign $place x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [llength $places]
  list [expr {round($xs / $count)}] [expr {round($ys / $count)}]
}

proc eco_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# The copy of a signal whose pins lie nearest to a place
proc eco_nearest_copy {net place} {
  set best ""
  foreach copy [eco_copies $net] {
    set distance [eco_distance [eco_net_place $copy] $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# Logic of the cells, from the function of their timing view

proc eco_expression {master pin} {
  set key $master/$pin
  if {![info exists ::eco_expressions($key)]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$port eq ""} { eco_fail "no timing view of $master/$pin" }
    set function [get_property $port function]
    if {$function eq ""} { eco_fail "$master/$pin has no function" }
    set ::eco_expressions($key) [eco_readable $function]
  }
  return $::eco_expressions($key)
}

# A function such as (A1*A2)+!B as a Tcl expression over the array values
proc eco_readable {function} {
  if {[regexp {[^A-Za-z0-9_!*+^() ]} $function]} { eco_fail "cannot read the function '$function'" }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + ||} $function] {$values(&)}
}

# Value of net once the leaf nets of the dict leaves have their values
proc eco_value {net leaves memo_name} {
  upvar $memo_name memo
  set name [$net getName]
  if {[dict exists $leaves $name]} { return [dict get $leaves $name] }
  if {[info exists memo($name)]} { return $memo($name) }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { eco_fail "$name is reached but is no leaf and has no driver" }
  set inst [$driver getInst]
  set master [eco_master $inst]
  set expression [eco_expression $master [[$driver getMTerm] getName]]
  array set values {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[string first "\$values($pin)" $expression] < 0} continue
    if {[$iterm getNet] eq "NULL"} { eco_fail "[$inst getName]/$pin is open" }
    set values($pin) [eco_value [$iterm getNet] $leaves memo]
  }
  if {[catch {expr $expression} value]} {
    eco_fail "$name: [$inst getName] ($master) is not combinational logic the patch can follow"
  }
  set memo($name) [expr {$value ? 1 : 0}]
}

# Truth table of net over the leaf nets, the first leaf being the lowest bit
proc eco_truth {net leaves} {
  set table {}
  set count [llength $leaves]
  for {set index 0} {$index < (1 << $count)} {incr index} {
    set assignment {}
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set assignment [[lindex $leaves $bit] getName] [expr {($index >> $bit) & 1}]
    }
    array unset memo
    lappend table [eco_value $net $assignment memo]
  }
  return $table
}

# Truth table of a Tcl expression over variables named in order
proc eco_intended {names expression} {
  set table {}
  set count [llength $names]
  for {set index 0} {$index < (1 << $count)} {incr index} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set [lindex $names $bit] [expr {($index >> $bit) & 1}]
    }
    lappend table [expr $expression]
  }
  return $table
}

# Whether a cell computes the given function (in the timing view's own notation)
proc eco_cell_is {inst function} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  set pins {}
  set outputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
  }
  if {[llength $outputs] != 1 || [catch {eco_expression [eco_master $inst] $outputs} actual]} { return 0 }
  set wanted [eco_readable $function]
  set count [llength $pins]
  for {set index 0} {$index < (1 << $count)} {incr index} {
    array unset values
    for {set bit 0} {$bit < $count} {incr bit} {
      set values([lindex $pins $bit]) [expr {($index >> $bit) & 1}]
    }
    if {[catch {expr {!([expr $actual]) != !([expr $wanted])}} differ] || $differ} { return 0 }
  }
  return 1
}

proc eco_prove {what net leaves names expression} {
  if {[eco_truth $net $leaves] ne [eco_intended $names $expression]} {
    eco_fail "$what: [$net getName] is not $expression"
  }
  puts "eco: $what proved, [$net getName] = $expression"
}

# Changes of pins, recorded by net: whether the net is new, lost a pin or only
# gained pins, then the pins it gained and the pins it lost, each as
# {instance pin}

proc eco_record {net change {iterm ""}} {
  set name [$net getName]
  if {[lsearch -exact $::eco_changed_nets $net] < 0} {
    lappend ::eco_changed_nets $net
    dict set ::eco_changes $name [list $change {} {}]
  }
  lassign [dict get $::eco_changes $name] kind gained lost
  if {$change eq "lost" && $kind eq "gained"} { set kind lost }
  if {$iterm ne ""} {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$change eq "lost"} { lappend lost $pin } else { lappend gained $pin }
  }
  dict set ::eco_changes $name [list $kind $gained $lost]
}

# Spares, the revision ties and their nets are dont_touch against repair, and
# the database will not rewire a dont_touch cell or net, so the mark is lifted
# for the change and put back after it.
proc eco_unheld {objects body} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set code [catch {uplevel 1 $body} result]
  foreach object $held { $object setDoNotTouch 1 }
  return -code $code $result
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "[eco_master $inst] has no pin $pin" }
  set old [$iterm getNet]
  if {$old eq $net} return
  eco_unheld [list $inst $old $net] {
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  if {$old ne "NULL"} { eco_record $old lost $iterm }
  eco_record $net gained $iterm
}

# A spare gate drives no net until it is used
proc eco_drive {inst name} {
  if {[$::eco_block findNet $name] ne "NULL"} { eco_fail "net $name exists already" }
  set net [odb::dbNet_create $::eco_block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { eco_fail "[$inst getName] drives [[$iterm getNet] getName] already" }
      eco_record $net new
      eco_unheld [list $inst] { $iterm connect $net }
      return $net
    }
  }
  eco_fail "[$inst getName] has no output"
}

# Spare cells, by kind, nearest first. Spares that the stage names in
# ECO_AVOID, whose pins its scratch route found no way onto, are left out.

set eco_avoid [expr {[info exists ::env(ECO_AVOID)] ? $::env(ECO_AVOID) : {}}]
set eco_spares [dict create]
foreach inst [$eco_block getInsts] {
  if {[lsearch -exact $eco_avoid [$inst getName]] >= 0} continue
  if {[regexp {^spare_(\d+)_(nand2|nor2|xor2|aoi21|oai21|inv|buf|delay|flop)\d?$} [$inst getName] -> cluster kind]} {
    dict lappend eco_spares $kind $inst
  }
}
foreach kind {nand2 nor2 aoi21 oai21 inv flop} {
  if {![dict exists $eco_spares $kind]} { eco_fail "no spare $kind in the layout" }
}

# First cell that is no buffer on the way back from a clock pin: the register
# clock's gate under the clock and reset unit, or none for the core clock
proc eco_clock_source {net} {
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { return port }
    if {[eco_kind $driver] ne "buffer"} { return [$driver getName] }
    set net [lindex [eco_inputs $driver] 0]
  }
}

proc eco_take {kind place what {clock ""} {master *}} {
  set best ""
  foreach inst [dict get $::eco_spares $kind] {
    if {[dict exists $::eco_used [$inst getName]] || ![string match $master [eco_master $inst]]} continue
    if {$clock ne "" && [eco_clock_source [eco_pin_net $inst CLK]] ne $clock} continue
    set distance [eco_distance [eco_inst_place $inst] $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { eco_fail "no spare $kind left for $what" }
  dict set ::eco_used [$best getName] $what
  return $best
}

proc eco_tie {inst level} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  set net [$::eco_block findNet ${cluster}_tie_${level}_net]
  if {$net eq "NULL"} { eco_fail "no tie net ${cluster}_tie_${level}_net" }
  return $net
}

# A spare flop keeps its clock, scan input and scan enable, so its chain still
# shifts. Its QN already drives the next scan input and now feeds logic too.
proc eco_flop {place what clock} {
  set flop [eco_take flop $place $what $clock]
  if {[eco_pin_net $flop D] ne [eco_tie $flop lo]} { eco_fail "[$flop getName] is not a spare at rest" }
  return $flop
}

# Clocks
set register_gate ""
foreach inst [$eco_block getInsts] {
  if {[string match u_clock_reset.* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend register_gate [$inst getName]
  }
}
if {[llength $register_gate] != 1} { eco_fail "expected one register-clock gate, found [llength $register_gate]" }

# 1. errors_clear[2] on the register clock
#
# errors_clear[0] loads an AND3 of the register-domain reset release, bit 0 of
# the write data and the decode of an ERRORS write. Bit 2 takes the same reset
# and decode with bit 2 of the write data: NOR2(NAND2(reset, decode), QN).
set clear_flop [eco_inst {u_register_file.errors_clear[0]$_SDFF_PP0_}]
set clear_and [eco_driver [eco_root [eco_pin_net $clear_flop D]]]
if {$clear_and eq "NULL" || ![eco_cell_is $clear_and A*B*C]} {
  eco_fail "errors_clear\[0\] is not loaded by an AND3"
}
set reset_release [eco_output_net [eco_inst u_clock_reset.u_reg_reset_sync.u_bypass]]
set data_flop [eco_inst {u_axil_slave.write_data[0]$_DFFE_PP_}]
set reg_reset_ok ""
set write_data_0 ""
set write_decode {}
foreach net [eco_inputs $clear_and] {
  set driver [eco_driver [eco_root $net]]
  if {[eco_same $net $reset_release]} {
    set reg_reset_ok $net
  } elseif {$driver ne "NULL" && [eco_kind $driver] eq "inverter"
            && [eco_same [lindex [eco_inputs $driver] 0] [eco_pin_net $data_flop QN]]} {
    set write_data_0 $net
  } else {
    lappend write_decode $net
  }
}
if {$reg_reset_ok eq "" || $write_data_0 eq "" || [llength $write_decode] != 1} {
  eco_fail "the AND3 of errors_clear\[0\] has no reset, write data and decode inputs"
}
set write_decode [lindex $write_decode 0]

# The decode is a write to ERRORS with strobe 0 while the core is out of
# reset: write_enable = idle & address held & data held, idle = !bvalid & !rvalid
set leaves {}
set names {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend leaves [eco_pin_net [eco_inst "u_axil_slave.write_word\[$bit\]\$_DFFE_PP_"] QN]
  lappend names word_n_$bit
}
foreach flop {{write_strobe[0]$_DFFE_PP_} write_address_held$_SDFF_PP0_ write_data_held$_SDFF_PP0_
              s_axil_bvalid$_SDFFE_PP0P_ s_axil_rvalid$_SDFFE_PP0P_} name {strobe_n address_n data_n bvalid_n rvalid_n} {
  lappend leaves [eco_pin_net [eco_inst u_axil_slave.$flop] QN]
  lappend names $name
}
lappend leaves [eco_pin_net [eco_inst {u_clock_reset.core_in_reset$_DFF_P_}] QN]
lappend names in_reset_n
set word {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend word [expr {($eco_errors_word >> $bit) & 1 ? "!\$word_n_$bit" : "\$word_n_$bit"}]
}
eco_prove {ERRORS write decode} [eco_root $write_decode] $leaves $names \
  "[join $word { && }] && !\$strobe_n && !\$address_n && !\$data_n && \$bvalid_n && \$rvalid_n && \$in_reset_n"

# errors_clear[1] must share the reset and decode
set clear_and_1 [eco_driver [eco_root [eco_pin_net [eco_inst {u_register_file.errors_clear[1]$_SDFF_PP0_}] D]]]
set shared 0
foreach net [eco_inputs $clear_and_1] {
  if {[eco_same $net $reg_reset_ok] || [eco_same $net $write_decode]} { incr shared }
}
if {$shared != 2} { eco_fail "errors_clear\[1\] does not share reset and decode with errors_clear\[0\]" }
set write_data_2_n [eco_pin_net [eco_inst {u_axil_slave.write_data[2]$_DFFE_PP_}] QN]

set clear_place [eco_inst_place $clear_and]
set clear_2 [eco_flop $clear_place {errors_clear[2]} $register_gate]
set enable_gate [eco_take nand2 [eco_inst_place $clear_2] {errors_clear[2] enable}]
set clear_gate [eco_take nor2 [eco_inst_place $clear_2] {errors_clear[2] next}]
eco_connect $enable_gate A [eco_nearest_copy $reg_reset_ok [eco_inst_place $enable_gate]]
eco_connect $enable_gate B [eco_nearest_copy $write_decode [eco_inst_place $enable_gate]]
set enable_n [eco_drive $enable_gate errors_clear_2_enable_n]
eco_connect $clear_gate A $enable_n
eco_connect $clear_gate B $write_data_2_n
eco_connect $clear_2 D [eco_drive $clear_gate errors_clear_2_next]
set errors_clear_2_n [eco_pin_net $clear_2 QN]

# 2. tile_finished[l] on the core clock
#
# Each lane's tile ends on AND2(diff_last, AND2(diff_ready, diff_valid)). Its
# flop sits near that gate. The lane's weak fit term comes out inverted for
# the pair gates of step 3, from copies of dx_low and dy_low that a cell
# drives where there are such copies, and is made near them:
#   OAI21(dx_low, dy_low, INV(QN))    = !(tile_finished & (dx_low | dy_low))
#   INV(AOI21(!dx_low, !dy_low, QN))  = the same, from inverted copies
proc eco_and2_of {first second} {
  set firsts [eco_copies $first]
  set seconds [eco_copies $second]
  set found {}
  foreach net $firsts {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set gate [$iterm getInst]
      if {![eco_cell_is $gate A*B]} continue
      foreach other [eco_inputs $gate] {
        if {$other ne $net && [lsearch -exact $seconds $other] >= 0} { lappend found $gate }
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    eco_fail "expected one AND2 of [$first getName] and [$second getName], found [llength $found]"
  }
  lindex $found 0
}

set lane_terms {}
set lanes {}
foreach inst [$eco_block getInsts] {
  if {[regexp {^u_lane(\d)$} [$inst getName] -> lane]} { dict set lanes $lane $inst }
}
if {[dict size $lanes] != 4} { eco_fail "expected four lanes, found [dict size $lanes]" }
set band_middle [expr {([lindex [eco_inst_place [dict get $lanes 0]] 1] + [lindex [eco_inst_place [dict get $lanes 2]] 1]) / 2}]

foreach lane {0 1 2 3} {
  set lane_inst [dict get $lanes $lane]
  set last [eco_pin_net $lane_inst diff_last]
  set valid [eco_pin_net $lane_inst diff_valid]
  set ready [eco_pin_net $lane_inst diff_ready]
  set dx_low [eco_pin_net $lane_inst stat_dx_low]
  set dy_low [eco_pin_net $lane_inst stat_dy_low]
  set handshake [eco_output_net [eco_and2_of $ready $valid]]
  set done_gate [eco_and2_of $last $handshake]
  set done [eco_output_net $done_gate]
  eco_prove "lane_tile_done\[$lane\]" $done [list [eco_root $last] [eco_root $valid] [eco_root $ready]] \
    {last valid ready} {$last && $valid && $ready}

  set flop [eco_flop [eco_inst_place $done_gate] "tile_finished\[$lane\]" port]
  set here [eco_inst_place $flop]
  eco_connect $flop D [eco_nearest_copy $done $here]

  # Copies of the flags, true or inverted, whichever lie nearer the flop
  set form ""
  foreach inverted {0 1} {
    set xs [eco_driven_by_cells [eco_copies $dx_low $inverted]]
    set ys [eco_driven_by_cells [eco_copies $dy_low $inverted]]
    if {![llength $xs] || ![llength $ys]} continue
    set x [eco_nearest $xs $here]
    set y [eco_nearest $ys $here]
    set cost [expr {[eco_net_distance $x $here] + [eco_net_distance $y $here]}]
    if {$form eq "" || $cost < $form_cost} {
      set form $inverted
      set form_cost $cost
      set flags [list $x $y]
    }
  }
  if {$form eq ""} {
    set form 0
    set flags [list [eco_nearest [eco_copies $dx_low] $here] [eco_nearest [eco_copies $dy_low] $here]]
  }
  lassign $flags x y
  set middle [eco_middle [lmap net $flags { eco_pin_place [lindex [lsort -integer -index 1 [lmap iterm [$net getITerms] {
    list $iterm [eco_distance [eco_pin_place $iterm] $here] }]] 0 0] }]]

  set qn [eco_pin_net $flop QN]
  if {$form == 0} {
    # The inverter stands by the flop, whose QN also carries its scan link,
    # so that QN drives no long wire; the inverter drives the one to the
    # term, through a repeater where the flop lies far from the flags
    set term [eco_take oai21 $middle "weak fit of lane $lane"]
    set inverter [eco_take inv $here "tile_finished\[$lane\]"]
    eco_connect $inverter A $qn
    eco_connect $term A1 $x
    eco_connect $term A2 $y
    eco_connect $term B [eco_drive $inverter tile_finished_$lane]
    set term_n [eco_drive $term weak_fit_${lane}_n]
  } else {
    set term [eco_take aoi21 $middle "weak fit of lane $lane"]
    set inverter [eco_take inv [eco_inst_place $term] "weak fit of lane $lane"]
    eco_connect $term A1 $x
    eco_connect $term A2 $y
    eco_connect $term B $qn
    eco_connect $inverter A [eco_drive $term weak_fit_$lane]
    set term_n [eco_drive $inverter weak_fit_${lane}_n]
  }
  set side [expr {[lindex [eco_inst_place $lane_inst] 1] > $band_middle ? "north" : "south"}]
  dict lappend lane_terms $side [list $lane $term_n [eco_inst_place $term]]
  dict set lane_signals $lane [list $qn [eco_root $dx_low] [eco_root $dy_low]]
}

# 3. errors[2] on the core clock
#
# errors[0] and errors[1] take their next state from OA331 gates that share the
# core reset release and the inverted reg_tick; each is proved to be
# core_reset_ok & (framing | errors & !(errors_clear & reg_tick)). Bit 2 is
#   next = AOI21(NOR2(north, south), OAI21(clear_n, tick_n, errors), core_reset_n)
# with north and south each NAND2 of two lanes' inverted terms.
set error_gates {}
foreach bit {0 1} {
  set flop [eco_inst "u_register_file.errors\[$bit\]\$_DFF_P_"]
  set gate [eco_driver [eco_root [eco_pin_net $flop D]]]
  if {$gate eq "NULL" || ![eco_cell_is $gate (A1+A2+A3)*(B1+B2+B3)*C1]} {
    eco_fail "errors\[$bit\] is not loaded by an OA331"
  }
  dict set error_gates $bit [list $flop $gate]
}
set shared {}
set gate_0 [lindex [dict get $error_gates 0] 1]
set gate_1 [lindex [dict get $error_gates 1] 1]
foreach pin {B1 B2 B3 C1} {
  set net [eco_pin_net $gate_0 $pin]
  foreach other [eco_inputs $gate_1] {
    if {[eco_same $net $other]} { lappend shared $pin }
  }
}
if {$shared ne {B2 C1}} { eco_fail "errors\[0\] and errors\[1\] share pins $shared of their OA331, not B2 and C1" }
set reg_tick_n [eco_root [eco_pin_net $gate_0 B2]]
set core_reset_ok [eco_root [eco_pin_net $gate_0 C1]]
set core_reset_driver [eco_driver $core_reset_ok]
if {$core_reset_driver eq "NULL" || [eco_kind $core_reset_driver] ne "inverter"} {
  eco_fail "the core reset release [$core_reset_ok getName] does not come from an inverter"
}
set core_reset_n [lindex [eco_inputs $core_reset_driver] 0]
foreach bit {0 1} {
  lassign [dict get $error_gates $bit] flop gate
  set framing [eco_root [eco_pin_net $gate A1]]
  set clear_n [eco_pin_net [eco_inst "u_register_file.errors_clear\[$bit\]\$_SDFF_PP0_"] QN]
  eco_prove "errors\[$bit\] next state" [eco_pin_net $flop D] \
    [list $framing [eco_pin_net $flop QN] $clear_n $reg_tick_n $core_reset_n] \
    {framing errors_n clear_n tick_n reset_n} \
    {!$reset_n && ($framing || (!$errors_n && !(!$clear_n && !$tick_n)))}
}

set errors_place [eco_inst_place [lindex [dict get $error_gates 0] 0]]
set errors_2 [eco_flop $errors_place {errors[2]} port]
set errors_2_n [eco_pin_net $errors_2 QN]
set here [eco_inst_place $errors_2]

set errors_inverter [eco_take inv $here {errors[2]}]
eco_connect $errors_inverter A $errors_2_n
set errors_2_q [eco_drive $errors_inverter errors_2]

set hold_gate [eco_take oai21 $here {errors[2] hold}]
eco_connect $hold_gate A1 $errors_clear_2_n
eco_connect $hold_gate A2 [eco_nearest_copy $reg_tick_n [eco_inst_place $hold_gate]]
eco_connect $hold_gate B $errors_2_q
set hold_n [eco_drive $hold_gate errors_2_hold_n]

set weak_gate [eco_take nor2 $here {weak fit}]
foreach side {north south} pin {A B} {
  set terms [dict get $lane_terms $side]
  if {[llength $terms] != 2} { eco_fail "expected two $side lanes, found [llength $terms]" }
  set pair [eco_take nand2 [eco_middle [lmap term $terms { lindex $term 2 }]] "weak fit of the $side lanes"]
  eco_connect $pair A [lindex $terms 0 1]
  eco_connect $pair B [lindex $terms 1 1]
  eco_connect $weak_gate $pin [eco_drive $pair weak_fit_$side]
}
set weak_n [eco_drive $weak_gate weak_fit_n]

set next_gate [eco_take aoi21 $here {errors[2] next}]
eco_connect $next_gate A1 $weak_n
eco_connect $next_gate A2 $hold_n
eco_connect $next_gate B [eco_nearest_copy $core_reset_n [eco_inst_place $next_gate]]
eco_connect $errors_2 D [eco_drive $next_gate errors_2_next]

# 4. ERRORS[2] on the read path
#
# In the read multiplexer, bits 0 and 1 of ERRORS come from an AND term of the
# register with the decode of read_word == ERRORS. Synthesis split that decode
# into two nets, the same two for both bits; their AND is proved to be the
# decode. NOR2(NAND2(decode), QN) gives ERRORS & errors[2] by the register
# file; by core_read[2], AOI21 (A2 tied high) and INV add it to the old D net.
proc eco_term_with {gate value_net} {
  foreach group {{A1 A2 A3} {B1 B2 B3} {A1 A2} {B1 B2}} {
    set nets {}
    set hit 0
    foreach pin $group {
      set iterm [$gate findITerm $pin]
      if {$iterm eq "NULL"} { set nets {}; break }
      set net [$iterm getNet]
      if {[eco_same $net $value_net]} { set hit 1 } else { lappend nets [eco_root $net] }
    }
    if {$hit && [llength $nets]} { return [lsort -unique $nets] }
  }
  return {}
}

set decode {}
foreach bit {0 1} {
  set read_flop [eco_inst "u_register_file.core_read\[$bit\]\$_DFF_P_"]
  set value_net ""
  foreach iterm [[eco_pin_net [eco_inst "u_register_file.errors\[$bit\]\$_DFF_P_"] QN] getITerms] {
    if {[$iterm isInputSignal] && [eco_kind [$iterm getInst]] eq "inverter"} {
      set value_net [eco_output_net [$iterm getInst]]
    }
  }
  if {$value_net eq ""} { eco_fail "errors\[$bit\] QN has no inverter" }
  # The AND term sits in the fan-in of the read flop's D, within a few cells
  set found {}
  set todo [list [eco_pin_net $read_flop D]]
  for {set depth 0} {$depth < 6 && $found eq ""} {incr depth} {
    set next {}
    foreach net $todo {
      set gate [eco_driver $net]
      if {$gate eq "NULL" || [string match SDF* [eco_master $gate]]} continue
      set found [eco_term_with $gate $value_net]
      if {$found ne ""} break
      lappend next {*}[eco_inputs $gate]
    }
    set todo $next
  }
  if {$found eq ""} { eco_fail "no ERRORS term of errors\[$bit\] before core_read\[$bit\]" }
  if {$decode ne "" && $decode ne $found} { eco_fail "bits 0 and 1 of ERRORS use different decodes" }
  set decode $found
}
if {[llength $decode] != 2} { eco_fail "expected the ERRORS decode as two nets, found [llength $decode]" }

# Proof: over the ten read_word flops, the two nets are both high for ERRORS only
set read_word_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend read_word_n [eco_pin_net [eco_inst "u_axil_slave.read_word\[$bit\]\$_DFFE_PP_"] QN]
}
set tables [lmap net $decode { eco_truth $net $read_word_n }]
for {set word 0} {$word < 1024} {incr word} {
  # Leaves are QN, so word w is the index ~w
  set index [expr {1023 - $word}]
  set both [expr {[lindex $tables 0 $index] && [lindex $tables 1 $index]}]
  if {$both != ($word == $eco_errors_word)} {
    eco_fail "[join [lmap net $decode { $net getName }] { & }] is not read_word == $eco_errors_word (at $word)"
  }
}
puts "eco: ERRORS decode proved, [join [lmap net $decode { $net getName }] { & }] = (read_word == $eco_errors_word)"

set select_place [eco_middle [lmap net $decode { eco_inst_place [eco_driver $net] }]]
set select_gate [eco_take nand2 $select_place {ERRORS read select}]
eco_connect $select_gate A [eco_nearest_copy [lindex $decode 0] [eco_inst_place $select_gate]]
eco_connect $select_gate B [eco_nearest_copy [lindex $decode 1] [eco_inst_place $select_gate]]
set select_n [eco_drive $select_gate errors_read_select_n]
set read_gate [eco_take nor2 [eco_inst_place $select_gate] {ERRORS[2] read}]
eco_connect $read_gate A $select_n
eco_connect $read_gate B $errors_2_n
set errors_read [eco_drive $read_gate errors_2_read]

# The new term joins the OR tree that drives core_read[2]'s D, at the input
# with the most setup slack. Merged after the OR, on the critical input, its
# AOI21 and INV cost the read path 55 ps, from +78 to +19 ps at SS; on the
# 1.2 top of the bank-pool repair, joined at the last OR's best input with
# 114 ps by placement, they cost 105 ps and left -1.1 ps. So while the best
# input has less than eco_merge_slack, the search goes on into the OR that
# drives it, through buffers, where each net on the way has that one load,
# and the term joins the input with the most slack seen. Where the driver
# of D is no plain OR, the merge goes in front of D.
set eco_merge_slack 160.0
proc eco_or_inputs {gate} {
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] }
  }
  if {[llength $inputs] >= 2 && [eco_cell_is $gate [join $inputs +]]} { return $inputs }
  return {}
}
proc eco_loads {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
set read_flop [eco_inst {u_register_file.core_read[2]$_DFF_P_}]
set read_gate [eco_driver [eco_pin_net $read_flop D]]
if {[llength [eco_or_inputs $read_gate]]} {
  estimate_parasitics -placement
  set merge_at ""
  set best ""
  set gate $read_gate
  while {$gate ne "NULL" && [llength [set inputs [eco_or_inputs $gate]]]} {
    set pin_best ""
    foreach pin $inputs {
      set slack [get_property [get_pins "[$gate getName]/$pin"] slack_max]
      if {$pin_best eq "" || $slack > $pin_slack} {
        set pin_best $pin
        set pin_slack $slack
      }
    }
    if {$best eq "" || $pin_slack > $best} {
      set best $pin_slack
      set merge_at [$gate findITerm $pin_best]
    }
    if {$best >= $::eco_merge_slack} break
    # Into the OR behind the best input, through buffers, while each net has one load
    set net [[$gate findITerm $pin_best] getNet]
    set gate NULL
    while {[eco_loads $net] == 1} {
      set driver [eco_driver $net]
      if {$driver eq "NULL"} break
      if {[eco_kind $driver] eq "buffer"} {
        set net [lindex [eco_inputs $driver] 0]
        continue
      }
      set gate $driver
      break
    }
  }
  puts [format "eco: core_read\[2\] term joins %s/%s (%s), %.1f ps of slack by placement" \
    [[$merge_at getInst] getName] [[$merge_at getMTerm] getName] [eco_master [$merge_at getInst]] $best]
} else {
  set merge_at [$read_flop findITerm D]
  puts "eco: core_read\[2\] term joins in front of D, its driver [eco_master $read_gate] being no OR"
}
set read_old [$merge_at getNet]
set read_place [eco_pin_place $merge_at]
set merge_gate [eco_take aoi21 $read_place {core_read[2] merge}]
set merge_inverter [eco_take inv [eco_inst_place $merge_gate] {core_read[2] merge} "" INVx2*]
eco_connect $merge_gate A1 $errors_read
eco_connect $merge_gate A2 [eco_tie $merge_gate hi]
eco_connect $merge_gate B $read_old
eco_connect $merge_inverter A [eco_drive $merge_gate core_read_2_n]
eco_connect [$merge_at getInst] [[$merge_at getMTerm] getName] [eco_drive $merge_inverter core_read_2_next]

# 5. ID revision 0x31 to 0x32
#
# Each revision bit has a tie cell of the other value, held in the layout for
# this. Bits 0 and 1 hand their loads over to it.
foreach bit {0 1} from {high low} to {TIELO TIEHI} {
  set prefix "u_register_file.g_revision\[$bit\].u_bit.g_$from"
  set tie [eco_inst $prefix.u_tie]
  set other [eco_inst $prefix.u_tie_other]
  if {![string match ${to}* [eco_master $other]] || [string match ${to}* [eco_master $tie]]} {
    eco_fail "revision bit $bit: [eco_master $tie] beside [eco_master $other], expected a $to to take over"
  }
  set old [eco_output_net $tie]
  set new [eco_output_net $other]
  if {$old eq "NULL" || $new eq "NULL"} { eco_fail "revision bit $bit: a tie cell drives no net" }
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $new
  }
}

# Repeaters
#
# A new net whose pins lie more than eco_repeat_reach apart takes a spare
# buffer near its middle, or else a pair of spare inverters. Behind a NAND2
# or NOR2, 110 um of M2 and M3 gave a slew of 490 ps at SS, over the 320 ps
# limit, and cost the weak fit path its setup slack.
set eco_repeat_reach [expr {50 * [$eco_block getDbUnitsPerMicron]}]

proc eco_repeat {net} {
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "NULL" || [llength $loads] != 1} return
  set from [eco_pin_place $driver]
  set to [eco_pin_place [lindex $loads 0]]
  if {[eco_distance $from $to] <= $::eco_repeat_reach} return
  set middle [eco_middle [list $from $to]]
  set name [$net getName]
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  set load_pin [[$load getMTerm] getName]
  set buffer [eco_take buf $middle "repeater of $name"]
  set far [expr {[eco_distance [eco_inst_place $buffer] $middle] > $::eco_repeat_reach / 2}]
  if {$far} {
    dict unset ::eco_used [$buffer getName]
    set first [eco_take inv $middle "repeater of $name" "" INVx1*]
    set stop [eco_inst_place $first]
  } else {
    set stop [eco_inst_place $buffer]
  }
  # A leg from the driver still longer than the reach starts with a buffer
  # beside the driver
  set input $net
  if {[eco_distance $from $stop] > $::eco_repeat_reach} {
    set near [eco_take buf $from "repeater of $name"]
    eco_connect $near A $net
    set input [eco_drive $near ${name}_near]
  }
  if {$far} {
    set second [eco_take inv $stop "repeater of $name" "" INVx2*]
    eco_connect $first A $input
    eco_connect $second A [eco_drive $first ${name}_far_n]
    eco_connect $load_inst $load_pin [eco_drive $second ${name}_far]
    return
  }
  eco_connect $buffer A $input
  eco_connect $load_inst $load_pin [eco_drive $buffer ${name}_far]
}

foreach net $eco_changed_nets {
  if {[lindex [dict get $eco_changes [$net getName]] 0] eq "new"} { eco_repeat $net }
}

# Checks of the new logic against the RTL's equations

eco_prove {errors_clear[2] next state} [eco_pin_net $clear_2 D] \
  [list [eco_root $reg_reset_ok] [eco_root $write_decode] $write_data_2_n] \
  {reset decode data_n} {$reset && $decode && !$data_n}

set leaves [list $core_reset_n [eco_root $reg_tick_n] $errors_clear_2_n $errors_2_n]
set names {reset_n tick_n clear_n errors_n}
set weak {}
foreach lane {0 1 2 3} {
  lassign [dict get $lane_signals $lane] finished_n dx dy
  lappend leaves $finished_n $dx $dy
  lappend names finished_n_$lane dx_$lane dy_$lane
  lappend weak "(!\$finished_n_$lane && (\$dx_$lane || \$dy_$lane))"
}
eco_prove {errors[2] next state} [eco_pin_net $errors_2 D] $leaves $names \
  "!\$reset_n && ([join $weak { || }] || (!\$errors_n && !(!\$clear_n && !\$tick_n)))"

eco_prove {core_read[2] next state} [$merge_at getNet] \
  [concat [list $read_old $errors_2_n] $decode] {old errors_n select_a select_b} \
  {$old || (!$errors_n && $select_a && $select_b)}

# Every used spare gate has left its tie net, but for inputs that the logic
# wants tied, and no spare's output is left open
dict for {name what} $eco_used {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net eq "NULL"} { eco_fail "$name drives nothing" }
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie_*_net [$net getName]]
        && !($inst eq $merge_gate && [[$iterm getMTerm] getName] eq "A2")} {
      eco_fail "$name/[[$iterm getMTerm] getName] is still on [$net getName]"
    }
  }
  puts [format "eco: %-18s %s" $name $what]
}
puts "eco: [dict size $eco_used] spares used, [llength $eco_changed_nets] nets change their pins"
