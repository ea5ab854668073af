# Setup slack at SS of the signals that the low-power revision's register
# gates take as their enables, measured on the release 1.3 layout at the
# register that captures the same signal. Paths from the reset are left out,
# since the gate sees the valid alone.

foreach name {LIBS NETLIST TOP SDC SPEF CAPTURES RESET_SOURCES OUT} {
  if {![info exists ::env($name)]} {
    puts "ENABLE missing setting $name"
    exit 1
  }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Startpoints: every register and input port but the reset's
set sources {}
foreach cell [all_registers] {
  set skip 0
  foreach pattern $::env(RESET_SOURCES) {
    if {[string match $pattern [get_full_name $cell]]} { set skip 1 }
  }
  if {!$skip} { lappend sources $cell }
}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $::env(RESET_SOURCES)} { lappend sources $port }
}

set registers {}
foreach cell [all_registers] { dict set registers [get_full_name $cell] $cell }

set out [open $::env(OUT) w]
set handle [open $::env(CAPTURES)]
set failed 0
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lassign $line gate capture
  set pins {}
  dict for {name cell} $registers {
    if {[string first "$capture\$" $name] == 0 || $name eq $capture} {
      lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  if {![llength $pins]} {
    puts "ENABLE no register $capture for $gate"
    incr failed
    continue
  }
  set paths [find_timing_paths -from $sources -to $pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "ENABLE no path to $capture for $gate"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s\t%s\t%.1f\t%s" $gate $capture [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]]]
}
close $handle
close $out
if {$failed} { exit 1 }
puts "ENABLE done"
exit 0
