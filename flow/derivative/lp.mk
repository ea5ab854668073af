# Derivative lp: the low-power revision of release 1.6 (make TARGET DERIVATIVE=lp).
# A copy of the base RTL and bench takes revision 2's patches and the
# revision's own (eco/*.lp.patch: the macro and register clock gates). Both
# levels are synthesized from that copy and laid out anew in the 1.2
# outlines, with the 1.2 pins, under the base's 941 ps constraints.
# flow/derivative/derivative.mk adds the copy, the design descriptions,
# sign-off and checks. Settings here are read before the level makefiles, and
# `override` keeps them against the base's values.

DERIVATIVE_LANE := dce_lane_lp
DERIVATIVE_TOP  := handsaw_dce_lp

override LANE_BUILD := build/$(DERIVATIVE_LANE)
override TOP_BUILD  := build/$(DERIVATIVE_TOP)
DERIVATIVE_SRC := $(TOP_BUILD)/src

# Files that the revision's patch adds to the copy. Both levels read the
# clock-gate wrappers: the macro gates' and the register gates'.
DERIVATIVE_NEW_RTL := rtl/lane/dce_macro_clock_gate.sv
DERIVATIVE_LANE_GATES := rtl/top/dce_clock_gate.sv rtl/lane/dce_macro_clock_gate.sv

# Lane: synthesized from the copy with the base's synthesis settings, in the
# 1.2 lane's core (123.984 x 98.280 um inside the 1.08 um margin, so the die
# of 126.144 x 100.440 um), which the floorplan check holds to 54% starting
# utilization within its tolerance
override LANE_RTL := $(addprefix $(DERIVATIVE_SRC)/,$(sort $(wildcard rtl/lane/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv) $(DERIVATIVE_LANE_GATES))))
override LANE_SRC_READY := $(DERIVATIVE_SRC)/patched
override LANE_CORE_SIZE := 123.984 98.280

# Top: synthesized from the copy, with the revision's lane views, on the 1.2
# floorplan rules, whose outline and pins follow from the lane's outline
override TOP_SRC       := $(DERIVATIVE_SRC)/
override TOP_SRC_READY := $(DERIVATIVE_SRC)/patched
override TOP_RTL       := $(sort $(wildcard rtl/top/*.sv) $(DERIVATIVE_NEW_RTL))

# Checks of the revision's layouts, in a folder of their own
override CHECKS_BUILD := build/checks_lp

# Flat timing of the revision's two levels on their own sign-off parasitics,
# with the base's constraints
override FLAT_TOP_NETLIST     = $(TOP_BUILD)/final/$(TOP).v
override FLAT_LANE_PARASITICS = build/signoff/$(DERIVATIVE_LANE)/parasitics
override FLAT_TOP_PARASITICS  = build/signoff/$(DERIVATIVE_TOP)/parasitics

# Hand-off of the revision's views, beside the product's
override HANDOFF := build/handoff_lp
override BUDGETS := build/budgets_lp
HANDOFF_LANE_LEVEL := $(DERIVATIVE_LANE)
HANDOFF_TOP_LEVEL  := $(DERIVATIVE_TOP)
HANDOFF_TOP_FINAL   = $(TOP_BUILD)/final/$(TOP)

# The routing gap of floorplan trial t4 between the hub and the banks beside
# it, taken from the pairs' register channels (10 to 8 um). In t4 it brought
# the top's global-route overflow from 48 / 46 tracks to 35 / 26.
override TOP_HUB_GAP      := 4
override TOP_BANK_CHANNEL := 8

# Tree and repair settings of the derivative c8 (r28), whose tree kept the
# lanes' lateness and the register clock's branch with the port registers.
# The revision's lane has 205 ps of insertion at SS against the 1.2 lane's
# 186, since its gated branches are balanced with the free ones, so no
# register branch of the top's tree is early enough for it: on them the
# lanes came 28 to 63 ps after the top's mean at SS. Each lane hangs from a
# buffer of its own on the root net, as in the 1.1875 GHz grade, and is
# trimmed to 15 ps after the mean, about where r28 left its lanes; that tree
# kept the lanes 20 to 30 ps late, the register clock 3.6 ps ahead of the
# core clock's port registers at FF, and 1,045 tree-stage hold cells
# against 1,346.
override TOP_LANE_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
override TOP_LANE_CLOCK_EARLY := -15
override TOP_GLOBAL_ROUTE_HOLD := 0
override LANE_MACRO_HOLD_AT_ROUTE := 1
override LANE_ROUTED_HOLD_MARGIN := 12

# The repair on extracted wires aims 40 ps above the release's +30 ps floor
# of setup. In r32 the lane's SRAM write-mask paths of buffer B (launched by
# write0_valid_q on a leaf 33 ps after the lane's mean, captured by SRAM
# clocks 34 ps before it) kept +22.0 ps at sign-off, +13.9 ps in the flow's
# last report, which the repair at a margin of 0 left alone.
override LANE_ROUTED_HOOKS := tools/hooks/routed_repair_setup.tcl
override LANE_ROUTED_SETUP_MARGIN := 40
override TOP_GATE_BALANCE_LIMIT := 30

# The repair on extracted wires takes the margins that flat timing needs at
# the top's outputs (flow/top/flat_margins.tcl); r33 missed flat hold at the
# difference stream's outputs by 4.5 ps and had +27.3 ps of setup at the
# front-end bus
override TOP_ROUTED_HOOKS := flow/top/flat_margins.tcl tools/hooks/routed_repair.tcl
# and the leakage stage keeps them: with the constraints alone it moved the
# front-end bus's output paths, which kept about 75 ps at the top, to RVT
# cells down to its 75 ps margin, which left +27.3 ps flat
override TOP_LEAKAGE_MARGIN_SCRIPTS := flow/top/flat_margins.tcl

# The 1.2 layouts that the frozen checks start from
DERIVATIVE_BASE_FINAL := 1

# Enables of the register gates, timed on the release 1.3 layouts at the
# register that takes the same signal (make lp-enable-slack)
LP_LANE_ENABLES := flow/derivative/lp_lane_enables.txt
LP_TOP_ENABLES  := flow/derivative/lp_top_enables.txt

# The SRAM gates' cell is an LVT one, whose model the four-state check takes
# from the kit's RVT models under LVT names
DERIVATIVE_XPROP_CELLS = $(TRACE_BUILD)/cells/cells_L.v

# Sign-off steps of the revision beyond the derivative's: the port traces of
# its final netlists against the revision-2 RTL
DERIVATIVE_EXTRA_STEPS := check-port-traces-lp-final
