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

save_stage 2_pdn
