# Repair on extracted wires after detailed routing, before fill, as in
# routed_repair.tcl, with a setup margin on top (ROUTED_SETUP_MARGIN, ps).
# The low-power lane's SRAM write masks, whose launch register sits on a late
# leaf while the gated SRAM clocks come early, kept only +22 ps of setup at
# sign-off with no margin here. The margin is kept to the paths inside the
# block: repairs on the port paths would change the block's timing views,
# which the top's synthesis and clock tree read.
#
# Repair on extracted wires after detailed routing, before fill. The router's
# detours in the crowded pair channels left 13 nets over the 320 ps slew limit
# and one front-end input 0.8 ps short of hold at FF, which the global-route
# estimate had passed. This command extracts, repairs, routes the touched nets
# again and keeps a round only if it helps. Its hold margin is the routed one,
# below the tree stage's, because the wires are now extracted as sign-off
# extracts them, and only ends under it are padded: with its default
# headroom, one lane input 3 ps short took 158 hold buffers across the lane.
set_false_path -setup -from [all_inputs -no_clocks]
set_false_path -setup -to [all_outputs]
repair_routed_timing -rounds 3 -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)] \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_args [list -hold_missed_only]
unset_path_exceptions -setup -from [all_inputs -no_clocks]
unset_path_exceptions -setup -to [all_outputs]
