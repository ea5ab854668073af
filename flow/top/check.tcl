# Top checks on the placed database: constraints, endpoints, macros and supplies

source $::env(FLOW_COMMON)/setup.tcl
load_stage $::env(STAGE_IN)

set faults {}
set block [ord::get_db_block]

# Every endpoint constrained and every clock in place
sta::with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  lappend faults "check_setup reports problems"
}

# Input delays on every input but the clock and the two asynchronous resets,
# which set_max_delay bounds instead
sta::with_output_to_variable delay_text {
  check_setup -verbose -no_input_delay
}
foreach line [split $delay_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name] || $name in {rst_n s_axil_aresetn}} continue
  lappend faults "input $name has no input delay"
}

# Macros inside the core, apart from each other, fixed, and turned as the
# floorplan turns them
set orientations {u_lane0 R0 u_lane1 MY u_lane2 MX u_lane3 R180}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 12} {
  lappend faults "[llength $macros] macros, the floorplan has 12"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[dict exists $orientations $name]} {
    set allowed [list [dict get $orientations $name]]
  } else {
    set allowed {R0 MY}
  }
  if {[$inst getOrient] ni $allowed} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set mbox [$inst getBBox]
    if {[$box xMin] < [$mbox xMax] && [$mbox xMin] < [$box xMax] && [$box yMin] < [$mbox yMax] && [$mbox yMin] < [$box yMax]} {
      lappend faults "row [$row getName] runs under [$inst getName]"
    }
  }
}

# Supplies: every power pin joined, and each grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid: $message"
  }
}

foreach fault $faults {
  puts "CHECK FAIL: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] placement checks failed"
}
puts "CHECK PASS: [llength $macros] macros, constraints and supplies"
