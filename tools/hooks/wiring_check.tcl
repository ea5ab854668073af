# Opens, dead ends and rings of the whole top by metal alone, which the
# stage's own check reads for the changed nets only
set wiring_faults [check_wiring -verbose]
puts "eco: check_wiring found $wiring_faults faults"
if {$wiring_faults} { error "eco: $wiring_faults faults of the wiring" }
