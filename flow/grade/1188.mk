# Speed grade 1188: the 1.1875 GHz part of release 1.4 (make TARGET GRADE=1188).
# The same lane and top flows run into build folders of their own, under the
# grade's constraints; flow/grade/grade.mk adds the grade's copy of the RTL,
# its design descriptions, sign-off and checks. Settings here are read before
# the level makefiles, and `override` keeps them against the base's values.

GRADE_LANE := dce_lane_1188
GRADE_TOP  := handsaw_dce_1188

# Lane: the 1.2 lane's synthesized netlist, laid out again in the 1.2
# outline at 54% starting utilization (the floorplan settings stay), under
# the 842 ps constraints
override LANE_BUILD   := build/$(GRADE_LANE)
override LANE_SDC     := constraints/dce_lane_1188.func.sdc
override LANE_NETLIST := build/dce_lane/synth/dce_lane.v

# Top: synthesized from the grade's copy of the RTL under the 842 ps
# constraints, laid out on the 1.2 top's floorplan settings, with the grade's
# lane views
override TOP_BUILD     := build/$(GRADE_TOP)
override TOP_SDC       := constraints/handsaw_dce_1188.func.sdc
override TOP_SRC       := $(TOP_BUILD)/src/
override TOP_SRC_READY := $(TOP_BUILD)/src/patched

# Checks of the grade's layouts, in a folder of their own
override CHECKS_BUILD := build/checks_1188

# Flat timing of the grade's two levels, on their own sign-off parasitics,
# with the grade's functional constraints and the base's scan-shift ones
# (scan shift keeps its 100 MHz clock)
override FLAT_TOP_NETLIST     = $(TOP_BUILD)/final/$(TOP).v
override FLAT_LANE_PARASITICS = build/signoff/$(GRADE_LANE)/parasitics
override FLAT_TOP_PARASITICS  = build/signoff/$(GRADE_TOP)/parasitics
override FLAT_SDC_func        = $(TOP_SDC)

# Aim for the lanes' registers against the top's mean clock arrival at SS
# (ps, lane minus top). A late lane eats into the lane-to-hub stage, which
# can take no further register; an early one into the hub-to-lane stage's
# hold and the lane-to-hub stage's hold.
GRADE_LANE_CLOCK_MIN := -25
GRADE_LANE_CLOCK_MAX := 10

# The lanes' clock buffers may hang from a buffer of their own beside the
# top's root buffer. On the tree's register branches alone the lanes came
# up to 37 ps after their aim, since the earliest branch was too late for
# them, and that lateness lands on the lane-to-hub stage (doc/plan.rst,
# Release 1.4). The aim stays the top's mean: an earlier lane costs hold on
# the short paths from the lanes' difference outputs into the top's queue.
override TOP_LANE_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
override TOP_LANE_CLOCK_EARLY := 0

# No hold repair on the top's global-route estimate. In the grade's first
# layout that estimate put 212 ps at FF on one tree net (clkbuf_leaf_0_clk to
# clkbuf_leaf_3_clk, about 100 um across the hub), so 1,031 ends missed hold
# by up to 143 ps, and 4,715 hold buffers went in; once routed, such paths
# kept 135 ps of hold, and the buffers stood in setup paths (the worst, lane 2
# to the difference queue, -3.1 ps at sign-off with 157 ps of hold buffers).
# The tree stage's repair and the repair on extracted wires stay.
override TOP_GLOBAL_ROUTE_HOLD := 0

# Registers on paths that keep under 30 ps of setup slack at SS go to SLVT in
# the leakage stage. The flat worst path of the first routed top was the top's
# scan chain 2 into scan_out[2] (+5.5 ps flat, +22 ps at the top alone), from
# an RVT scan flop with 120 ps clock-to-output.
override TOP_FLOP_SPEEDUP_SLACK := 50

# Hand-off of the grade's views, beside the product's
override HANDOFF := build/handoff_1188
override BUDGETS := build/budgets_1188
HANDOFF_LANE_LEVEL := $(GRADE_LANE)
HANDOFF_TOP_LEVEL  := $(GRADE_TOP)
HANDOFF_TOP_FINAL   = $(TOP_BUILD)/final/$(TOP)
