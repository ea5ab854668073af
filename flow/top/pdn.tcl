# Top power grid: rails on M1 and M2, straps on M5, M6 and M7, lanes joined from M7

source $::env(FLOW_COMMON)/setup.tcl
load_stage $::env(STAGE_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells in the band and channels. The M7 straps run north to south
# over the whole die and are the only top metal over the lanes.
set m7_width $::env(M7_STRAP_WIDTH)
set m7_pitch $::env(M7_STRAP_PITCH)
set m7_offset $::env(M7_STRAP_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock V6 arrays stand 34 nm apart, under the 45 nm that the kit's
# deck asks for, so the cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)

# Banks: their M4 rails join M5 straps laid over them, which meet M6 and M7
define_pdn_grid -name banks -macro -cells {fakeram_256x128} -orient {R0 MY} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)

# Lanes: their M6 supply pins, reached from the M7 straps above them
define_pdn_grid -name lanes -macro -cells {dce_lane} -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)

pdngen

# Thinning of the M7 straps over the band. The lanes need every strap for
# their current, but in the band the straps took the vertical tracks that
# carry the crossbar out of the hub: at one strap pair every 5.4 um global
# routing overflowed by 3571 tracks, almost all on the hub's north and south
# edges. Over the band only every BAND_STRAP_PITCH pair stays, and none over
# the hub column between the fourth and fifth bank, whose cells take their
# little current through the M6 straps from the pairs on either side. The cut
# straps keep their parts over the lanes, which reach the die edge and stay
# pins. Their vias to M6 in the band go with them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[$block getTech] findLayer M7]
set band_low 0
set band_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq "dce_lane"} {
    if {[$box yMin] == 0} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  } elseif {[$master isBlock] && [regexp {^u_bank3\W} [$inst getName]]} {
    set hub_west [$box xMax]
  } elseif {[$master isBlock] && [regexp {^u_bank4\W} [$inst getName]]} {
    set hub_east [$box xMin]
  }
}

proc band_cut {x} {
  upvar #0 dbu dbu m7_pitch m7_pitch m7_offset m7_offset hub_west hub_west hub_east hub_east
  if {$x > $hub_west && $x < $hub_east} { return 1 }
  set pair [expr {int(floor(($x / double($dbu) - $m7_offset) / $m7_pitch + 0.25))}]
  expr {$pair % round($::env(BAND_STRAP_PITCH) / $m7_pitch) != 0}
}

set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![band_cut [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]} continue
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M7" && $y > $band_low && $y < $band_high} {
          odb::dbSBox_destroy $sbox
        }
        continue
      }
      if {[$sbox getTechLayer] ne $m7 || [$sbox yMax] <= $band_low || [$sbox yMin] >= $band_high} continue
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $sbox
      if {$y1 < $band_low} { odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $band_low STRIPE }
      if {$y2 > $band_high} { odb::dbSBox_create $swire $m7 $x1 $band_high $x2 $y2 STRIPE }
      incr cut
    }
  }

  # The supply pins are the straps' shapes, cut the same way
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq $m7 && [band_cut [expr {([$box xMin] + [$box xMax]) / 2}]]} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] $band_low]
        lappend shapes [list $layer [$box xMin] $band_high [$box xMax] [$box yMax]]
      } else {
        lappend shapes [list $layer {*}$edges]
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes { odb::dbBox_create $bpin {*}$shape }
    $bpin setPlacementStatus $status
  }
}
puts "pdn: $cut M7 straps cut back to the lanes over the band"

save_stage 2_pdn
