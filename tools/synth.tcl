# Synthesis of one block with gatesyn, driven by tools/tools.mk

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_RTL)

set_thread_count $::env(THREADS)

# Cell libraries first (the first sets the units), macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Registers stay as the RTL names them, at the polarity it gives
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}

# Hardened blocks without a timing view yet stay black boxes
set box_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend box_options -blackbox $box
  }
}

read_rtl -top $top -include rtl {*}$box_options {*}$rtl_files
link_design $top
# Instantiated cells that a metal-only change reconnects, such as the revision
# tie cells, stay as they are, and so do their output nets
if {[info exists ::env(SYNTH_KEEP_CELLS)] && $::env(SYNTH_KEEP_CELLS) ne ""} {
  foreach pattern $::env(SYNTH_KEEP_CELLS) {
    set cells [get_cells -hierarchical $pattern]
    if {[llength $cells] == 0} {
      error "no cell matches $pattern"
    }
    set_dont_touch $cells
    puts "synthesis: [llength $cells] cells kept for $pattern"
  }
}

read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SYNTH_SDC)

# Synthesis margin. Every clock is defined again at SYNTH_PERIOD, which keeps the
# uncertainty, derates and port delays of the SDC but leaves room for the placement
# wires that the estimate does not see. Later stages time the SDC as written.
if {$::env(SYNTH_PERIOD) ne ""} {
  foreach clock [get_clocks *] {
    create_clock -name [get_name $clock] -period $::env(SYNTH_PERIOD) [get_property $clock sources]
  }
}

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
