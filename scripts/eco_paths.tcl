# Setup or hold of the new registers of a metal-only change, on sign-off's
# own layout and parasitics, one corner and mode a session (openroad or sta)

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set flops {}
foreach name $::env(FLOPS) {
  if {[get_cells -quiet $name] eq ""} { error "eco paths: no cell $name" }
  lappend flops $name
}
set ends [get_pins [lmap flop $flops { string cat $flop /D }]]
set starts [get_pins [lmap flop $flops { string cat $flop /CLK }]]
set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -to $ends -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $delay -from $starts -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $delay -to $ends -digits 1
