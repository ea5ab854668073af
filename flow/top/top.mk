# Top level handsaw_dce: synthesis, floorplan, grid, scan and placement

TOP       := handsaw_dce
TOP_BUILD := build/$(TOP)
TOP_RTL   := $(sort $(wildcard rtl/top/*.sv))
TOP_SDC   := constraints/handsaw_dce.func.sdc

# The lane as a macro: the abstract and slow timing view that the lane flow
# writes. Until the view exists, synthesis keeps the lane as a black box with
# its RTL ports.
TOP_LANE_LEF ?= $(LANE_BUILD)/views/dce_lane.lef
TOP_LANE_LIB ?= $(wildcard $(LANE_BUILD)/views/dce_lane_SS.lib)
TOP_BANK_LEF := $(LEF_DIR)/fakeram_256x128.lef
TOP_BANK_LIB := $(LIB_DIR)/fakeram_256x128.lib
TOP_MACRO_LEFS := $(TOP_BANK_LEF) $(TOP_LANE_LEF)
TOP_MACRO_LIBS := $(TOP_BANK_LIB) $(TOP_LANE_LIB)
ifeq ($(strip $(TOP_LANE_LIB)),)
TOP_SYNTH_RTL := rtl/lane/dce_lane_pkg.sv rtl/lane/dce_lane.sv $(TOP_RTL)
TOP_BLACKBOXES := dce_lane
else
TOP_SYNTH_RTL := rtl/lane/dce_lane_pkg.sv $(TOP_RTL)
TOP_BLACKBOXES :=
endif
# Where synthesis reads the RTL: the checkout, or a patched copy under build/
# (TOP_SRC, ending in a slash), which TOP_SRC_READY makes first
TOP_SRC :=
TOP_SRC_READY :=
top_synth_files = $(addprefix $(TOP_SRC),$(TOP_SYNTH_RTL))

# The reset synchronizers' first stages are the top's only flops with an
# asynchronous clear, so the kit's list keeps its clear flop here.
TOP_DONT_USE := $(filter-out DFFASR*,$(DONT_USE))

# The ID register's revision byte comes from tie cells, each with a tie cell
# of the other value beside it, which synthesis and layout keep as they are
TOP_REVISION_TIES := *g_revision*u_tie*

# Floorplan. The die follows from the lane's outline, the 12 um channels and
# the band, whose strips above and below the banks hold the lane-side registers.
# Every wire between the hub and the banks or the west and east lanes runs east
# to west in the band, and over a bank only M6 is free. With 13 um strips the
# global router counted 3508 tracks out of the hub's column for 4757 nets, so
# the strips are 26 um, which brings the demand to about 80% of the tracks.
TOP_LANE_CHANNEL := 12
TOP_BAND_STRIP   := 26
TOP_BANK_CHANNEL := 10
TOP_PAIR_GAP     := 2.16
TOP_HUB_WIDTH    := 48
# The band's west and east ends hold the stream pins and their first
# registers. They take what the lanes' width leaves: 19.2 um each with the
# 16-stage lane and 16.2 um with the eight-stage one.
TOP_END_STRIP_MIN := 16
# Routing-only gap between the hub and the bank on either side of it, as tall
# as the banks, taken from the pairs' register channels. Over a bank only M5
# to M7 are free, so every wire from the hub to the banks and register
# channels west of it leaves the hub on M6 or by the strips; with the hub's
# cells up to the fourth bank's edge, the turns onto those tracks crowd the
# hub's west column. 0 places the hub against the banks, as in 1.2.
TOP_HUB_GAP := 0
TOP_MACRO_HALO   := 1.0
TOP_TAP_DISTANCE := 25
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7

# Power grid. The M7 straps also set where the south pins may go.
TOP_M7_STRAP_WIDTH  := 0.544
# One VDD and one VSS strap every 5.4 um over the lanes. At 10.8 um the lanes'
# current (76.5 mW each) reached their M6 pins at too few crossings, and VSS
# dropped 2.44% against the top's 2% share. Over the band only every second
# pair stays, and none over the hub, which keeps M7 for the crossbar.
TOP_M7_STRAP_PITCH  := 5.4
TOP_M7_STRAP_OFFSET := 2.7
TOP_BAND_STRAP_PITCH := 10.8
TOP_V6_CUT_PITCH    := 0.078

# Scan and placement. The hub's fences keep to the middle HUB_HEIGHT um of
# the band, which holds every crossbar stage near 150 um. The crossbar's cells
# keep a free site on each side: packed, the hub overflowed its global routes
# by 421 tracks, and with the padding by 63.
# With the 26 um strips the lane pins lie 69 um above and below the band's
# middle, and a request register at the hub's outer corner was 157 um from
# the farthest lane. The request fences are therefore stepped: each of
# HUB_STEPS slices is only as tall as keeps its outer edge within HUB_REACH
# of every lane pin, 2 um inside the 150 um stage for legalization. The
# smaller fences cost global routing: the hub overflowed by 877 tracks
# after repair, against 324 with the rectangles, and the router still
# finished without markers.
TOP_SCAN_STRIP         := 10.8
TOP_SCAN_ENABLE_FANOUT := 16
TOP_PLACE_DENSITY      := 0.55
TOP_FENCE_HALO         := 0.54
TOP_HUB_HEIGHT         := 40
TOP_HUB_REACH          := 148
TOP_HUB_STEPS          := 3
TOP_PLACE_SEED         := 1
TOP_HUB_PADDING        := 1

# Spare clusters over the band, placed after global placement: a grid whose
# 50 um pitch leaves no point of the band farther than 35 um from a cluster,
# one more at the centre of each control unit, and a ring of five round the
# register file, whose first two clusters hold a register-clock flop each
# (doc/plan.rst, Spare cells)
TOP_SPARE_PITCH := 50
TOP_SPARE_DENSE := u_axil_slave. u_bank_manager. u_fill. u_drain. u_difference_collect.
TOP_SPARE_RING := u_register_file.
TOP_SPARE_RING_COUNT := 5
TOP_SPARE_RING_RADIUS := 12
TOP_SPARE_RING_REGISTER := 2

top_views := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=flow/common \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
  CELL_LIBS='$(CELL_LIBS_SS)' MACRO_LIBS='$(TOP_MACRO_LIBS)' DONT_USE='$(TOP_DONT_USE)' \
  DESIGN=$(TOP) SDC=$(TOP_SDC) PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) \
  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)
top_grid_settings := M7_STRAP_WIDTH=$(TOP_M7_STRAP_WIDTH) M7_STRAP_PITCH=$(TOP_M7_STRAP_PITCH) BAND_STRAP_PITCH=$(TOP_BAND_STRAP_PITCH) \
  M7_STRAP_OFFSET=$(TOP_M7_STRAP_OFFSET) V6_CUT_PITCH=$(TOP_V6_CUT_PITCH)
top_floorplan_settings := LANE_CHANNEL=$(TOP_LANE_CHANNEL) BAND_STRIP=$(TOP_BAND_STRIP) \
  BANK_CHANNEL=$(TOP_BANK_CHANNEL) PAIR_GAP=$(TOP_PAIR_GAP) HUB_WIDTH=$(TOP_HUB_WIDTH) \
  HUB_GAP=$(TOP_HUB_GAP) END_STRIP_MIN=$(TOP_END_STRIP_MIN) \
  MACRO_HALO=$(TOP_MACRO_HALO) TAP_DISTANCE=$(TOP_TAP_DISTANCE) $(top_grid_settings) \
  REVISION_TIES='$(TOP_REVISION_TIES)'
top_place_settings := PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_SEED=$(TOP_PLACE_SEED) \
  HUB_PADDING=$(TOP_HUB_PADDING) HUB_REACH=$(TOP_HUB_REACH) HUB_STEPS=$(TOP_HUB_STEPS) HUB_GAP=$(TOP_HUB_GAP) \
  FENCE_HALO=$(TOP_FENCE_HALO) HUB_HEIGHT=$(TOP_HUB_HEIGHT) \
  SCAN_STRIP=$(TOP_SCAN_STRIP) SCAN_ENABLE_FANOUT=$(TOP_SCAN_ENABLE_FANOUT) \
  SPARE_PITCH=$(TOP_SPARE_PITCH) SPARE_DENSE='$(TOP_SPARE_DENSE)' SPARE_RING=$(TOP_SPARE_RING) \
  SPARE_RING_COUNT=$(TOP_SPARE_RING_COUNT) SPARE_RING_RADIUS=$(TOP_SPARE_RING_RADIUS) \
  SPARE_RING_REGISTER=$(TOP_SPARE_RING_REGISTER)
top_common := flow/common/setup.tcl $(TOP_SDC) $(TOP_MACRO_LEFS) $(TOP_LANE_LIB)

.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place \
  top-check top-floorplan-check top-crossbar top-early

top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-floorplan: $(TOP_BUILD)/floorplan/1_floorplan.odb
top-pdn: $(TOP_BUILD)/pdn/2_pdn.odb
top-scan: $(TOP_BUILD)/scan/3_scan.odb
top-global-place: $(TOP_BUILD)/global_place/4_global_place.odb
top-place: $(TOP_BUILD)/place/5_place.odb

# Synthesis, lanes as black boxes or by their timing view, banks as macros
$(TOP_BUILD)/synth/inputs.sha: $(TOP_SRC_READY) FORCE
	$(call hash_inputs,$(top_synth_files) $(TOP_SDC) $(TOP_LANE_LIB) tools/synth.tcl tools/tools.mk,$(CELL_LIBS_SS) $(TOP_MACRO_LIBS) $(TOP_DONT_USE) $(CLOCK_GATE) $(TOP_BLACKBOXES) $(TOP_REVISION_TIES))
$(TOP_BUILD)/synth/$(TOP).v: export SYNTH_BLACKBOXES = $(TOP_BLACKBOXES)
$(TOP_BUILD)/synth/$(TOP).v: DONT_USE := $(TOP_DONT_USE)
$(TOP_BUILD)/synth/$(TOP).v: SYNTH_KEEP_CELLS := $(TOP_REVISION_TIES)
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.sha
	$(call run_synthesis,$(@D),$(TOP),$(top_synth_files),$(TOP_SDC),$(CELL_LIBS_SS),$(TOP_MACRO_LIBS))
	python3 scripts/cell_counts.py $@ --macro fakeram_256x128 --macro dce_lane --out $(@D)/cell_counts.txt

# The layout's netlist. Every part's top is laid out from the RTL with the
# bank manager's test grant as it stood in release 1.2, without the term
# test_tile != ref_tile (TOP_LAYOUT_PATCH), so that each part keeps its
# release's placement and routes; the term goes in after routing as a
# gate-level change (the bank_pool stage below). Sign-off's equiv and rtl
# checks compare the final netlist with the synthesized netlist above and
# with the RTL, which have the term. An empty TOP_LAYOUT_PATCH lays the top
# out from the synthesized netlist itself.
TOP_LAYOUT_PATCH := flow/top/bank_pool.layout.patch
TOP_LAYOUT_SRC   := $(TOP_BUILD)/layout_src/
ifneq ($(strip $(TOP_LAYOUT_PATCH)),)
top_layout_netlist := $(TOP_BUILD)/layout_synth/$(TOP).v
top_layout_files = $(addprefix $(TOP_LAYOUT_SRC),$(TOP_SYNTH_RTL))

$(TOP_LAYOUT_SRC)inputs.sha: $(TOP_SRC_READY) FORCE
	$(call hash_inputs,$(top_synth_files) $(TOP_LAYOUT_PATCH),$(TOP_SYNTH_RTL))
$(TOP_LAYOUT_SRC)patched: $(TOP_LAYOUT_SRC)inputs.sha
	rm -rf $(TOP_LAYOUT_SRC)rtl
	set -e; for f in $(TOP_SYNTH_RTL); do mkdir -p $(TOP_LAYOUT_SRC)$$(dirname $$f); cp $(TOP_SRC)$$f $(TOP_LAYOUT_SRC)$$f; done
	patch -p1 -s -d $(TOP_LAYOUT_SRC) < $(TOP_LAYOUT_PATCH)
	touch $@

$(TOP_BUILD)/layout_synth/inputs.sha: $(TOP_LAYOUT_SRC)patched FORCE
	$(call hash_inputs,$(top_layout_files) $(TOP_SDC) $(TOP_LANE_LIB) tools/synth.tcl tools/tools.mk,$(CELL_LIBS_SS) $(TOP_MACRO_LIBS) $(TOP_DONT_USE) $(CLOCK_GATE) $(TOP_BLACKBOXES) $(TOP_REVISION_TIES))
$(top_layout_netlist): export SYNTH_BLACKBOXES = $(TOP_BLACKBOXES)
$(top_layout_netlist): DONT_USE := $(TOP_DONT_USE)
$(top_layout_netlist): SYNTH_KEEP_CELLS := $(TOP_REVISION_TIES)
$(top_layout_netlist): $(TOP_BUILD)/layout_synth/inputs.sha
	$(call run_synthesis,$(@D),$(TOP),$(top_layout_files),$(TOP_SDC),$(CELL_LIBS_SS),$(TOP_MACRO_LIBS))
	python3 scripts/cell_counts.py $@ --macro fakeram_256x128 --macro dce_lane --out $(@D)/cell_counts.txt
else
top_layout_netlist := $(TOP_BUILD)/synth/$(TOP).v
endif

# Floorplan: lanes, banks, keep-outs, taps and pins
$(TOP_BUILD)/floorplan/inputs.sha: $(top_layout_netlist) FORCE
	$(call hash_inputs,$< flow/top/floorplan.tcl $(top_common),$(top_views) $(top_floorplan_settings))
$(TOP_BUILD)/floorplan/1_floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(call run_stage,flow/top/floorplan.tcl,$(@D),$(top_views) $(top_floorplan_settings) NETLIST=$(top_layout_netlist))
	$(call check_unmatched,$(@D)/log)

# Power grid
$(TOP_BUILD)/pdn/inputs.sha: $(TOP_BUILD)/floorplan/1_floorplan.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/top/pdn.tcl $(top_common),$(top_views) $(top_grid_settings))
$(TOP_BUILD)/pdn/2_pdn.odb: $(TOP_BUILD)/pdn/inputs.sha
	$(call run_stage,flow/top/pdn.tcl,$(@D),$(top_views) $(top_grid_settings) STAGE_IN=$(TOP_BUILD)/floorplan/1_floorplan.odb)

# Scan flops
$(TOP_BUILD)/scan/inputs.sha: $(TOP_BUILD)/pdn/2_pdn.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/top/scan.tcl flow/common/scan.tcl $(top_common),$(top_views))
$(TOP_BUILD)/scan/3_scan.odb: $(TOP_BUILD)/scan/inputs.sha
	$(call run_stage,flow/top/scan.tcl,$(@D),$(top_views) STAGE_IN=$(TOP_BUILD)/pdn/2_pdn.odb)

# Global placement and scan stitching
$(TOP_BUILD)/global_place/inputs.sha: $(TOP_BUILD)/scan/3_scan.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/top/global_place.tcl flow/common/scan.tcl flow/common/spares.tcl $(top_common),$(top_views) $(top_place_settings))
$(TOP_BUILD)/global_place/4_global_place.odb: $(TOP_BUILD)/global_place/inputs.sha
	$(call run_stage,flow/top/global_place.tcl,$(@D),$(top_views) $(top_place_settings) STAGE_IN=$(TOP_BUILD)/scan/3_scan.odb)

# Repair, detailed placement and the placed reports at SS
$(TOP_BUILD)/place/inputs.sha: $(TOP_BUILD)/global_place/4_global_place.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/top/place.tcl $(top_common),$(top_views))
$(TOP_BUILD)/place/5_place.odb: $(TOP_BUILD)/place/inputs.sha
	$(call run_stage,flow/top/place.tcl,$(@D),$(top_views) STAGE_IN=$(TOP_BUILD)/global_place/4_global_place.odb)
	cat $(@D)/reports/5_place.wns.rpt

# Constraints, macros and supplies on the placed top
top-check: $(TOP_BUILD)/place/5_place.odb
	$(call run_stage,flow/top/check.tcl,$(TOP_BUILD)/check,$(top_views) STAGE_IN=$<)
	$(call check_unmatched,$(TOP_BUILD)/check/log)
	grep 'CHECK PASS' $(TOP_BUILD)/check/log

# Floorplan rules and crossbar wire lengths on the placed top
top-floorplan-check: $(TOP_BUILD)/place/5_place.odb
	python3 scripts/check_top_floorplan.py --def $(<:.odb=.def) --lef $(TECH_LEF) $(TOP_MACRO_LEFS) \
	  --settings $(top_floorplan_settings) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

top-crossbar: $(TOP_BUILD)/place/5_place.odb
	python3 scripts/crossbar_wires.py --def $(<:.odb=.def) --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --report $(TOP_BUILD)/place/reports/crossbar_wires.rpt

top-early: $(TOP_BUILD)/place/5_place.odb
	signoff run signoff/$(TOP).toml --early $(<:.odb=.def) --out $(TOP_BUILD)/early

# Timing views of every corner. The lane has a view for each, so its Liberty
# goes with the cells of that corner, and only the banks' single view is read
# at every corner.
TOP_CORNERS       := ss ff
TOP_FINAL_CORNERS := ss tt ff
TOP_LANE_VIEWS    := $(LANE_BUILD)/views
TOP_LANE_CLOCKS   := $(LANE_BUILD)/final/reports/8_final.clock_arrivals.tsv
top_corner_views := CORNERS='$(TOP_CORNERS)' MACRO_LIBS='$(TOP_BANK_LIB)' LANE_MASTER=dce_lane \
  $(foreach c,SS TT FF,CELL_LIBS_$(c)='$(CELL_LIBS_$(c)) $(TOP_LANE_VIEWS)/dce_lane_$(c).lib')
top_lane_files := $(foreach c,SS TT FF,$(TOP_LANE_VIEWS)/dce_lane_$(c).lib) $(TOP_LANE_CLOCKS) flow/top/common.tcl

# Clock tree and port buffers. The trunks are estimated on M5 and built from
# LVT buffers, as in the lane. Each bank's and lane's clock pin gets a buffer
# of its own, fed from the tree net that brings it BANK_CLOCK_LEAD or the
# lane's insertion delay ahead of the top's registers.
TOP_SIGNAL_LAYERS  := M3 M4
TOP_CLOCK_LAYER    := M5
TOP_CTS_BUFFERS    := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
TOP_CTS_MAX_SLEW   := 55
TOP_CTS_MAX_SKEW   := 20
TOP_MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
TOP_MACRO_CLOCK_WIRE_DELAY := 0.3
TOP_BANK_CLOCK_LEAD := 50
# A macro whose clock still comes over 8 ps early after the choice of tree
# net takes delay buffers ahead of its clock buffer. Without them one lane's
# registers were clocked 39 ps before their aim.
TOP_MACRO_CLOCK_TRIM := 8
TOP_MACRO_CLOCK_DELAY_CELL := BUFx4_ASAP7_75t_L
# Where set, a clock gate whose registers come more than this many ps after
# the registers' mean at SS moves up the tree (balance_late_gates in
# flow/top/common.tcl); unset at 1.0625 GHz
TOP_GATE_BALANCE_LIMIT :=
# An early feed for the lanes' clock buffers on the root net, and an aim for
# the lanes' registers ahead of the top's; both unused at 1.0625 GHz
TOP_LANE_CLOCK_ROOT_BUFFER :=
TOP_LANE_CLOCK_EARLY :=
# Where set, the most macros that one tree net may feed, and how many more
# tree nets each macro then tries on the placed estimate (attach_timed_clocks
# in flow/top/common.tcl). Unset in every part: on the derivative they
# brought the banks within 22 ps of their aim and took 817 hold cells out of
# the tree stage, but the top's global route ended 90 tracks over against 48
# (runs/r29_c8_release.rst, trial t3).
TOP_MACRO_CLOCK_FEED_SHARE :=
TOP_MACRO_CLOCK_TRIALS :=
TOP_PORT_BUFFER    := BUFx4_ASAP7_75t_L
# Slew and capacitance keep 20% of their limits in hand. At 10% the sign-off
# extraction read two nets 2% over the 320 ps limit at SS.
TOP_REPAIR_MARGIN  := 20
TOP_SETUP_MARGIN   := 20
# Hold keeps 10 ps at the tree and global-route stages, where the lane does
# with 4. The flow times the functional SDC only, and at 4 ps the shift
# mode's AXI inputs (s_axil_bready into s_axil_bvalid) missed hold at
# sign-off by 12 ps (r13). The repair on extracted wires pads what misses
# its 7 ps (TOP_ROUTED_HOLD_MARGIN).
TOP_HOLD_MARGIN    := 10

# Scan order after the tree, as in the lane, on the top's own four chains
TOP_SCAN_CHAINS    := 4
TOP_SCAN_LINK_SKEW := 5
TOP_SCAN_LATE_COST := 20
TOP_SCAN_LEAF_COST := 8

# Router settings that keep to this design, see tools/hooks
TOP_STAGE_HOOKS := tools/hooks/noise_cures_off.tcl
TOP_ROUTED_HOOKS := tools/hooks/routed_repair.tcl
# Hold on extracted wires keeps 9 ps in the functional mode. The flow does
# not time the shift mode, whose AXI-Lite inputs are launched against the core
# clock's mean but captured behind the register-clock gate: s_axil_wdata[6]
# reads +5.9 ps there at sign-off with 7 ps or 9 ps here (r13).
TOP_ROUTED_HOLD_MARGIN := 9

top_cts_settings := SIGNAL_LAYERS='$(TOP_SIGNAL_LAYERS)' CLOCK_LAYER=$(TOP_CLOCK_LAYER) \
  CTS_BUFFERS='$(TOP_CTS_BUFFERS)' CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
  CTS_MAX_SLEW=$(TOP_CTS_MAX_SLEW) CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) \
  MACRO_CLOCK_BUFFER=$(TOP_MACRO_CLOCK_BUFFER) MACRO_CLOCK_WIRE_DELAY=$(TOP_MACRO_CLOCK_WIRE_DELAY) \
  BANK_MASTER=fakeram_256x128 BANK_CLOCK_LEAD=$(TOP_BANK_CLOCK_LEAD) \
  MACRO_CLOCK_TRIM=$(TOP_MACRO_CLOCK_TRIM) MACRO_CLOCK_DELAY_CELL=$(TOP_MACRO_CLOCK_DELAY_CELL) \
  GATE_BALANCE_LIMIT=$(TOP_GATE_BALANCE_LIMIT) \
  LANE_CLOCK_ROOT_BUFFER=$(TOP_LANE_CLOCK_ROOT_BUFFER) LANE_CLOCK_EARLY=$(TOP_LANE_CLOCK_EARLY) \
  MACRO_CLOCK_FEED_SHARE=$(TOP_MACRO_CLOCK_FEED_SHARE) MACRO_CLOCK_TRIALS=$(TOP_MACRO_CLOCK_TRIALS) \
  PORT_BUFFER=$(TOP_PORT_BUFFER) REPAIR_MARGIN=$(TOP_REPAIR_MARGIN) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  LANE_CLOCK_ARRIVALS=$(TOP_LANE_CLOCKS) STAGE_HOOKS='$(TOP_STAGE_HOOKS)' \
  SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_LINK_SKEW=$(TOP_SCAN_LINK_SKEW) \
  SCAN_LATE_COST=$(TOP_SCAN_LATE_COST) SCAN_LEAF_COST=$(TOP_SCAN_LEAF_COST)

.PHONY: top-cts top-route top-final
top-cts: $(TOP_BUILD)/cts/6_cts.odb

$(TOP_BUILD)/cts/inputs.sha: $(TOP_BUILD)/place/5_place.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/top/cts.tcl flow/common/clock.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/scan_order.py $(top_common) $(top_lane_files) $(TOP_STAGE_HOOKS),$(top_views) $(top_corner_views) $(top_cts_settings))
$(TOP_BUILD)/cts/6_cts.odb: $(TOP_BUILD)/cts/inputs.sha
	$(call run_stage,flow/top/cts.tcl,$(@D),$(top_views) $(top_corner_views) $(top_cts_settings) STAGE_IN=$(TOP_BUILD)/place/5_place.odb)
	$(call check_unmatched,$(@D)/log)
	python3 scripts/clock_tree.py $(@D)/reports/6_cts.clock_arrivals.tsv > $(@D)/reports/6_cts.clock_summary.txt
	cat $(@D)/reports/6_cts.clock_summary.txt $(@D)/reports/6_cts.lane_clocks.rpt $(@D)/reports/6_cts.register_clock.rpt $(@D)/reports/6_cts.corners.rpt

# Routing. Clock nets keep to M4 and up, as the tree's estimate assumed, and
# the lanes' abstracts close M1 to M6 over them, so only M7 crosses a lane.
TOP_CLOCK_LAYERS     := M4-M7
# M2 and M3 keep a quarter of their tracks for pin access, as in the lane. M4
# to M7 carry only long wires between the hub, banks and lanes, so they keep a
# tenth.
TOP_PIN_LAYERS        := M2-M3
TOP_PIN_ADJUSTMENT    := 0.25
TOP_UPPER_LAYERS      := M4-M7
TOP_UPPER_ADJUSTMENT  := 0.10
# Hold repair on the global route's estimate, ahead of detailed routing
TOP_GLOBAL_ROUTE_HOLD := 1
top_route_settings := CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ROUTED_HOOKS='$(TOP_ROUTED_HOOKS)' \
  GLOBAL_ROUTE_HOLD=$(TOP_GLOBAL_ROUTE_HOLD) \
  ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) \
  PIN_LAYERS=$(TOP_PIN_LAYERS) PIN_ADJUSTMENT=$(TOP_PIN_ADJUSTMENT) \
  UPPER_LAYERS=$(TOP_UPPER_LAYERS) UPPER_ADJUSTMENT=$(TOP_UPPER_ADJUSTMENT) \
  FILL_CELLS='$(FILL_CELLS)' $(top_cts_settings)

top-route: $(TOP_BUILD)/route/7_route.odb

$(TOP_BUILD)/route/inputs.sha: $(TOP_BUILD)/cts/6_cts.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/top/route.tcl $(top_common) $(top_lane_files) $(TOP_STAGE_HOOKS) $(TOP_ROUTED_HOOKS),$(top_views) $(top_corner_views) $(top_route_settings))
$(TOP_BUILD)/route/7_route.odb: $(TOP_BUILD)/route/inputs.sha
	$(call run_stage,flow/top/route.tcl,$(@D),$(top_views) $(top_corner_views) $(top_route_settings) STAGE_IN=$(TOP_BUILD)/cts/6_cts.odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/7_global_route.corners.rpt $(@D)/reports/7_global_route_repaired.corners.rpt
	grep -E 'DRT-0199' $(@D)/log | tail -1

# The bank pool's grant rule as a gate-level change on the routed top
# (flow/top/bank_pool.tcl), where the layout's netlist lacks it: 15 cells in
# the bank manager's logic, the nets whose pins changed routed anew, then
# the routed hooks' repair on extracted wires. The cells are SLVT at twice
# the smallest drive, since the term adds four gates to the paths from
# test_req_q. With LVT cells of the smallest drive, placed by the registers,
# the eight-stage top kept 1.5 ps of setup at SS once repaired, where these
# paths had 141 ps before the change. The leakage stage takes back what
# slack allows.
TOP_BANK_MANAGER := u_bank_manager
TOP_BANK_POOL_CELLS := BANK_POOL_XOR=XOR2x2_ASAP7_75t_SL BANK_POOL_OR4=OR4x2_ASAP7_75t_SL \
  BANK_POOL_NOR2=NOR2x2_ASAP7_75t_SL BANK_POOL_OR2=OR2x2_ASAP7_75t_SL
top_bank_pool_settings := BANK_MANAGER=$(TOP_BANK_MANAGER) $(TOP_BANK_POOL_CELLS) $(top_route_settings)
ifneq ($(strip $(TOP_LAYOUT_PATCH)),)
top_routed := $(TOP_BUILD)/bank_pool/7_bank_pool.odb
else
top_routed := $(TOP_BUILD)/route/7_route.odb
endif

.PHONY: top-bank-pool
top-bank-pool: $(TOP_BUILD)/bank_pool/7_bank_pool.odb

$(TOP_BUILD)/bank_pool/inputs.sha: $(TOP_BUILD)/route/7_route.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/top/bank_pool.tcl $(top_common) $(top_lane_files) $(TOP_STAGE_HOOKS) $(TOP_ROUTED_HOOKS),$(top_views) $(top_corner_views) $(top_bank_pool_settings))
$(TOP_BUILD)/bank_pool/7_bank_pool.odb: $(TOP_BUILD)/bank_pool/inputs.sha
	$(call run_stage,flow/top/bank_pool.tcl,$(@D),$(top_views) $(top_corner_views) $(top_bank_pool_settings) STAGE_IN=$(TOP_BUILD)/route/7_route.odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/7_bank_pool.changes.rpt $(@D)/reports/7_bank_pool_edit.corners.rpt $(@D)/reports/7_bank_pool.corners.rpt
	grep -E 'DRT-0199' $(@D)/log | tail -1

# Hold in scan shift on extracted wires, then fillers. The margin is the
# functional one, so the shift mode's AXI4-Lite inputs (+5.9 ps at sign-off
# in 1.1) come up to it.
TOP_SHIFT_SDC := constraints/handsaw_dce.shift.sdc
TOP_SHIFT_HOLD_MARGIN := $(TOP_ROUTED_HOLD_MARGIN)
top_shift_settings := $(top_route_settings) SDC=$(TOP_SHIFT_SDC) ROUTED_HOLD_MARGIN=$(TOP_SHIFT_HOLD_MARGIN)

.PHONY: top-shift-hold
top-shift-hold: $(TOP_BUILD)/shift_hold/7_shift_hold.odb

$(TOP_BUILD)/shift_hold/inputs.sha: $(top_routed) FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/common/shift_hold.tcl $(top_common) $(TOP_SHIFT_SDC) $(top_lane_files) $(TOP_STAGE_HOOKS) $(TOP_ROUTED_HOOKS),$(top_views) $(top_corner_views) $(top_shift_settings))
$(TOP_BUILD)/shift_hold/7_shift_hold.odb: $(TOP_BUILD)/shift_hold/inputs.sha
	$(call run_stage,flow/common/shift_hold.tcl,$(@D),$(top_views) $(top_corner_views) $(top_shift_settings) STAGE_IN=$(top_routed))
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/7_shift_hold_before.corners.rpt $(@D)/reports/7_shift_hold_after.corners.rpt

# Leakage recovery on the routed top, as in the lane. The margin stands above
# the top's worst setup slack on the router's own extraction (74 ps in 1.0),
# so the worst paths keep their cells.
TOP_LEAKAGE_SETUP_MARGIN := 75
TOP_LEAKAGE_MAX_SLEW := 256
# Registers on paths under this much setup slack go to SLVT (unused at
# 1.0625 GHz)
TOP_FLOP_SPEEDUP_SLACK :=
# Scripts of extra margins that the leakage stage keeps (empty for the base)
TOP_LEAKAGE_MARGIN_SCRIPTS :=
top_leakage_settings := LEAKAGE_SETUP_MARGIN=$(TOP_LEAKAGE_SETUP_MARGIN) LEAKAGE_MAX_SLEW=$(TOP_LEAKAGE_MAX_SLEW) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) FLOP_SPEEDUP_SLACK=$(TOP_FLOP_SPEEDUP_SLACK)
ifneq ($(strip $(TOP_LEAKAGE_MARGIN_SCRIPTS)),)
top_leakage_settings += MARGIN_SCRIPTS='$(TOP_LEAKAGE_MARGIN_SCRIPTS)'
endif

.PHONY: top-leakage
top-leakage: $(TOP_BUILD)/leakage/7_leakage.odb

$(TOP_BUILD)/leakage/inputs.sha: $(TOP_BUILD)/shift_hold/7_shift_hold.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/common/leakage.tcl $(top_common) $(top_lane_files),$(top_views) $(top_corner_views) $(TOP_FINAL_CORNERS) $(top_leakage_settings))
$(TOP_BUILD)/leakage/7_leakage.odb: $(TOP_BUILD)/leakage/inputs.sha
	$(call run_stage,flow/common/leakage.tcl,$(@D),$(top_views) $(top_corner_views) CORNERS='$(TOP_FINAL_CORNERS)' \
	  $(top_leakage_settings) STAGE_IN=$(TOP_BUILD)/shift_hold/7_shift_hold.odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/7_leakage.vt.rpt $(@D)/reports/7_leakage.power.rpt $(@D)/reports/7_leakage.corners.rpt

# Final database, DEF and netlist ahead of extraction, then the GDS with the
# kit's cells and the lane's own layout, and a picture
TOP_PICTURE_WIDTH := 800
top_final := $(TOP_BUILD)/final/$(TOP)

# Sign-off compares the final netlist with the synthesized netlist of the
# RTL as it is, which the layout does not read
top-final: $(top_final).gds $(top_final).png $(TOP_BUILD)/synth/$(TOP).v

$(TOP_BUILD)/final/inputs.sha: $(TOP_BUILD)/leakage/7_leakage.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/top/finish.tcl flow/common/clock.tcl $(top_common) $(top_lane_files),$(top_views) $(top_corner_views) $(TOP_FINAL_CORNERS))
$(top_final).odb: $(TOP_BUILD)/final/inputs.sha
	$(call run_stage,flow/top/finish.tcl,$(@D),$(top_views) $(top_corner_views) CORNERS='$(TOP_FINAL_CORNERS)' \
	  LANE_CLOCK_ARRIVALS=$(TOP_LANE_CLOCKS) STAGE_IN=$(TOP_BUILD)/leakage/7_leakage.odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/8_final.corners.rpt $(@D)/reports/8_final.lane_clocks.rpt
$(top_final).def $(top_final).v: $(top_final).odb ;

.PHONY: top-final-crossbar
top-final-crossbar: $(top_final).def
	python3 scripts/crossbar_wires.py --def $< --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --report $(TOP_BUILD)/final/reports/crossbar_wires.rpt

# The lane's GDS is hashed with the DEF, so a rerouted lane gives a new merge.
# The LEF paths are absolute because the technology file looks for relative
# ones beside the DEF: the lane's LEF went missing, and the mirrored lanes
# landed off their places in the GDS.
# The merge takes a copy of the lane's GDS without the kit's cells and the
# vias that the top holds too. Merged whole, it doubled every shape of
# those cells in the top, and with them the sign-off deck's markers.
top_lefs := $(abspath $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS))
top_lane_gds := $(TOP_BUILD)/final/$(LANE).gds

$(TOP_BUILD)/final/gds_inputs.sha: $(top_final).def FORCE
	$(call hash_inputs,$< $(LANE_BUILD)/final/$(LANE).gds flow/common/gds_merge.py flow/top/lane_gds.py,$(CELL_GDS) $(GDS_EMPTY_CELLS))
$(top_final).gds: $(TOP_BUILD)/final/gds_inputs.sha
	klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd def_file=$(top_final).def -rd lefs='$(top_lefs)' \
	  -rd kit='$(CELL_GDS)' -rd lane=$(LANE_BUILD)/final/$(LANE).gds -rd design=$(LANE) \
	  -rd out=$(top_lane_gds) -r flow/top/lane_gds.py > $(@D)/lane_gds.log 2>&1 || { tail $(@D)/lane_gds.log; exit 1; }
	tail -1 $(@D)/lane_gds.log
	klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd def_file=$(top_final).def -rd design=$(TOP) \
	  -rd lefs='$(top_lefs)' -rd gds='$(CELL_GDS) $(top_lane_gds)' \
	  -rd empty='$(GDS_EMPTY_CELLS)' -rd out=$@ -r flow/common/gds_merge.py > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

$(top_final).png: $(top_final).def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  DEF=$< WIDTH=$(TOP_PICTURE_WIDTH) PICTURE=$@ \
	  openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }
