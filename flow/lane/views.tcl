# Lane timing view at one corner, and the abstract LEF once

source $::env(FLOW_COMMON)/setup.tcl
set ::clock_tree_built 1
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The constraints come without set_driving_cell, which would count the top's
# port driver into every arc of the view
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set name $::env(DESIGN)_$::env(VIEW_CORNER)
write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(STAGE_DIR)/$name.lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
}
