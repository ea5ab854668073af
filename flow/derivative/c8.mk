# Derivative c8: the eight-stage part of release 1.5 (make TARGET DERIVATIVE=c8).
# A copy of the base RTL and bench takes revision 2's patches and the
# derivative's own (eco/*.c8.patch, CORDIC_STAGES = 8). Both levels are
# synthesized from that copy and laid out anew, in outlines of their own that
# the 1.2 floorplan rules derive from the netlists, under the base's 941 ps
# constraints. flow/derivative/derivative.mk adds the copy, the design
# descriptions, sign-off and checks. Settings here are read before the level
# makefiles, and `override` keeps them against the base's values.

DERIVATIVE_LANE := dce_lane_c8
DERIVATIVE_TOP  := handsaw_dce_c8

override LANE_BUILD := build/$(DERIVATIVE_LANE)
override TOP_BUILD  := build/$(DERIVATIVE_TOP)
DERIVATIVE_SRC := $(TOP_BUILD)/src

# Lane: synthesized from the copy with the base's synthesis settings; the
# floorplan settings (54% starting utilization, aspect 1.26, margins, SRAM
# row and pin edge) are the base's, applied to the derivative's netlist
override LANE_RTL := $(addprefix $(DERIVATIVE_SRC)/,$(sort $(wildcard rtl/lane/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))))
override LANE_SRC_READY := $(DERIVATIVE_SRC)/patched

# Top: synthesized from the copy (revision 2 with the eight-stage package),
# with the derivative lane's views, on the 1.2 floorplan rules
override TOP_SRC       := $(DERIVATIVE_SRC)/
override TOP_SRC_READY := $(DERIVATIVE_SRC)/patched

# Checks of the derivative's layouts, in a folder of their own
override CHECKS_BUILD := build/checks_c8

# Flat timing of the derivative's two levels on their own sign-off
# parasitics, with the base's constraints
override FLAT_TOP_NETLIST     = $(TOP_BUILD)/final/$(TOP).v
override FLAT_LANE_PARASITICS = build/signoff/$(DERIVATIVE_LANE)/parasitics
override FLAT_TOP_PARASITICS  = build/signoff/$(DERIVATIVE_TOP)/parasitics

# Hand-off of the derivative's views, beside the product's
override HANDOFF := build/handoff_c8
override BUDGETS := build/budgets_c8
HANDOFF_LANE_LEVEL := $(DERIVATIVE_LANE)
HANDOFF_TOP_LEVEL  := $(DERIVATIVE_TOP)
HANDOFF_TOP_FINAL   = $(TOP_BUILD)/final/$(TOP)

# No hold repair on the top's global-route estimate, as in the 1.1875 GHz
# grade. In the first layout (r25) that repair added 2,022 hold buffers to
# the 2,678 of the tree stage (1.2: 615 and 1,578), and the crossbar stages
# then kept +84 ps (lane to hub) and +80 ps (hub to lane) of hold, flat on
# sign-off's parasitics. The repair on extracted wires after routing stays.
override TOP_GLOBAL_ROUTE_HOLD := 0

# The lane's tree stage leaves the SRAMs' data inputs to the hold repair at
# global route. At the tree stage the SRAMs' clock wires are estimated 20 to
# 35 ps late at FF against their extraction (buffer B's SRAM 2: 150.7 ps
# against 115.6), so r26's lane padded those inputs for hold they did not
# need: 2,860 hold cells, three of them (112 ps at SS) on its worst setup
# path. The development build with this setting kept 1,451 and reached
# +49.1 ps of setup at sign-off. The repair on extracted wires keeps 12 ps of
# hold instead of 7, for the few ps that flat timing loses inside a lane
# (+9.0 ps at sign-off, against +7.1 with 7 ps).
override LANE_MACRO_HOLD_AT_ROUTE := 1
override LANE_ROUTED_HOLD_MARGIN := 12

# Clock gates whose registers come over 30 ps after the registers' mean at SS
# move up the top's tree. In r27 the tree builder left the branch behind
# clockgate$_146 about 120 ps late at sign-off, and one of its registers
# ended a scan chain: sign-off's port skew read it 93.9 ps after the port
# registers' mean against 47.1 ps. The development build with this setting
# moved 34 gates, mostly those of bank 4's request registers.
override TOP_GATE_BALANCE_LIMIT := 30
