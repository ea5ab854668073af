# Top scan swap: every functional flop becomes its scan twin

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
load_stage $::env(STAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set test_mode [$block findNet test_mode]

# The reset synchronizers' first stages are the only flops with an
# asynchronous clear. They have no scan twin and stay off the chains.
set swapped 0
set kept {}
set clock_gates 0
set macro_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan: no twin for [$inst getName] ($master)"
    }
    scan_replace $inst $twin
    incr swapped
  } elseif {[string match DFFASRHQN* $master]} {
    lappend kept [$inst getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "scan: [$inst getName] is a $master, which has no scan twin"
  } elseif {[string match ICG* $master] && [drives_macro_only $inst]} {
    # A bank's own gate stays shut in shift, so that no write reaches a bank
    incr macro_gates
  } elseif {[string match ICG* $master] && [[[$inst findITerm SE] getNet] getName] ne [$test_mode getName]} {
    # Inferred clock gates are held open in test mode, as the register-clock gate is
    set se [$inst findITerm SE]
    $se disconnect
    $se connect $test_mode
    incr clock_gates
  }
}
puts "scan: $swapped flops swapped, $clock_gates clock gates moved to test_mode, $macro_gates macro gates kept"
puts "scan: [llength $kept] synchronizer first stages left out: [lsort $kept]"
if {[llength $kept] != 2} {
  error "scan: expected the two reset synchronizers' first stages, found [llength $kept]"
}

save_stage 3_scan
