# Lane global placement, with the scan chains stitched by location between two passes

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
load_stage $::env(STAGE_IN)

# Timing-driven on the first pass only, where the placer may still drop and rebuild
# the buffers of synthesis. The incremental pass after stitching keeps them.
# Routability-driven as well, because the read multiplexers under the SRAM row
# (AO32 and AO221 fed from two channels) left M4 over capacity there.
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Spare clusters over the core, before the chains are stitched, so that their
# flops join the chains
source $::env(FLOW_COMMON)/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
spare_clusters [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }] \
  $::env(SPARE_PITCH) $::env(SPARE_DENSE) "" 0 0 0 [[$block findBTerm clk] getNet] "" $::env(STAGE_DIR)/spares.tsv

scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_STRIP) 1
scan_enable_tree $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_STRIP)
global_connect

global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
