# Lane partition dce_lane: synthesis, floorplan, grid, scan and placement

LANE       := dce_lane
LANE_BUILD := build/$(LANE)
LANE_RTL   := $(sort $(wildcard rtl/lane/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
LANE_SDC   := constraints/dce_lane.func.sdc
# A stamp that a copy of the RTL under build/ makes before synthesis reads
# it (a derivative's), or nothing for the checkout's own RTL
LANE_SRC_READY :=
LANE_SHIFT_SDC := constraints/dce_lane.shift.sdc
# The netlist that the layout starts from: the lane's own synthesis, or that
# of another build (a speed grade lays out the 1.2 lane's netlist again)
LANE_NETLIST := $(LANE_BUILD)/synth/$(LANE).v

# Synthesis runs against a clock about 90 ps shorter than the 941 ps of the SDC,
# because placement wires add 60 to 100 ps that the estimate does not see.
LANE_SYNTH_PERIOD := 850

# Floorplan
LANE_CORE_UTILIZATION := 0.54
LANE_CORE_ASPECT      := 1.26
LANE_CORE_MARGIN      := 1.08
LANE_MACRO_HALO_Y     := 2.16
LANE_TAP_DISTANCE     := 25
LANE_PIN_LAYER        := M5
# Core width and height in um, where a part keeps an earlier lane's outline
# instead of taking it from its own netlist; empty for the base
LANE_CORE_SIZE        :=
# The lane occupies M1 to M6. M1 carries the cells' pins and rails, so signal
# routing starts on M2, as on the top: with M1 signal routing the router left an
# M1 patch over a V0 that the deck's V0.M1.AUX.3 rule rejects and the router's
# own check does not see.
LANE_MIN_ROUTING_LAYER := M2
LANE_MAX_ROUTING_LAYER := M6

# Scan and placement
LANE_SCAN_CHAINS        := 4
LANE_SCAN_STRIP         := 5.0
LANE_SCAN_ENABLE_FANOUT := 24
LANE_PLACE_DENSITY      := 0.62
LANE_PLACE_TIMING_DRIVEN := 1

# Repair after global placement. Slew and capacitance keep 10% of their limits
# and setup 20 ps in hand for the detours of routes over the placement estimate.
LANE_SIGNAL_LAYERS  := M2 M3
LANE_MAX_FANOUT     := 32
LANE_REPAIR_MARGIN  := 10
LANE_SETUP_MARGIN   := 20
LANE_PORT_BUFFER    := BUFx4_ASAP7_75t_R

# Spare clusters, placed after global placement: a grid over the core whose
# 24 um pitch leaves no point farther than 17 um from a cluster, and one more
# cluster at the centre of each control unit (doc/plan.rst, Spare cells)
LANE_SPARE_PITCH := 24
LANE_SPARE_DENSE := u_control. u_phase_fit. u_sequencer.

lane_views := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=flow/common \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(LANE_MACRO_LEFS)' \
  CELL_LIBS='$(CELL_LIBS_SS)' MACRO_LIBS='$(LANE_MACRO_LIBS)' DONT_USE='$(DONT_USE)' \
  DESIGN=$(LANE) SDC=$(LANE_SDC) PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) \
  MIN_ROUTING_LAYER=$(LANE_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(LANE_MAX_ROUTING_LAYER)
lane_floorplan_settings := CORE_UTILIZATION=$(LANE_CORE_UTILIZATION) CORE_ASPECT=$(LANE_CORE_ASPECT) \
  CORE_MARGIN=$(LANE_CORE_MARGIN) MACRO_HALO_Y=$(LANE_MACRO_HALO_Y) TAP_DISTANCE=$(LANE_TAP_DISTANCE) \
  PIN_LAYER=$(LANE_PIN_LAYER)
ifneq ($(strip $(LANE_CORE_SIZE)),)
lane_floorplan_settings += CORE_SIZE='$(LANE_CORE_SIZE)'
endif
lane_place_settings := PLACE_DENSITY=$(LANE_PLACE_DENSITY) PLACE_TIMING_DRIVEN=$(LANE_PLACE_TIMING_DRIVEN) \
  SCAN_CHAINS=$(LANE_SCAN_CHAINS) SCAN_STRIP=$(LANE_SCAN_STRIP) SCAN_ENABLE_FANOUT=$(LANE_SCAN_ENABLE_FANOUT) \
  SPARE_PITCH=$(LANE_SPARE_PITCH) SPARE_DENSE='$(LANE_SPARE_DENSE)'
lane_repair_settings := SIGNAL_LAYERS='$(LANE_SIGNAL_LAYERS)' MAX_FANOUT=$(LANE_MAX_FANOUT) \
  REPAIR_MARGIN=$(LANE_REPAIR_MARGIN) SETUP_MARGIN=$(LANE_SETUP_MARGIN) PORT_BUFFER=$(LANE_PORT_BUFFER)
lane_common := flow/common/setup.tcl $(LANE_SDC)

.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-global-place lane-place \
  lane-check lane-equivalence lane-floorplan-check lane-early ci-lane

lane-synth: $(LANE_BUILD)/synth/$(LANE).v
lane-floorplan: $(LANE_BUILD)/floorplan/1_floorplan.odb
lane-pdn: $(LANE_BUILD)/pdn/2_pdn.odb
lane-scan: $(LANE_BUILD)/scan/3_scan.odb
lane-global-place: $(LANE_BUILD)/global_place/4_global_place.odb
lane-place: $(LANE_BUILD)/place/5_place.odb

# Synthesis
$(LANE_BUILD)/synth/inputs.sha: $(LANE_SRC_READY) FORCE
	$(call hash_inputs,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk,$(CELL_LIBS_SS) $(LANE_MACRO_LIBS) $(DONT_USE) $(CLOCK_GATE) $(CLOCK_GATE_MIN_BITS) $(LANE_SYNTH_PERIOD))
$(LANE_BUILD)/synth/$(LANE).v: $(LANE_BUILD)/synth/inputs.sha
	$(call run_synthesis,$(@D),$(LANE),$(LANE_RTL),$(LANE_SDC),$(CELL_LIBS_SS),$(LANE_MACRO_LIBS),$(LANE_SYNTH_PERIOD))
	python3 scripts/cell_counts.py $@ $(addprefix --macro ,$(LANE_MACROS)) --out $(@D)/cell_counts.txt

# Floorplan
$(LANE_BUILD)/floorplan/inputs.sha: $(LANE_NETLIST) FORCE
	$(call hash_inputs,$< flow/lane/floorplan.tcl $(lane_common),$(lane_views) $(lane_floorplan_settings))
$(LANE_BUILD)/floorplan/1_floorplan.odb: $(LANE_BUILD)/floorplan/inputs.sha
	$(call run_stage,flow/lane/floorplan.tcl,$(@D),$(lane_views) $(lane_floorplan_settings) NETLIST=$(LANE_NETLIST))
	$(call check_unmatched,$(@D)/log)

# Power grid
$(LANE_BUILD)/pdn/inputs.sha: $(LANE_BUILD)/floorplan/1_floorplan.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/lane/pdn.tcl $(lane_common),$(lane_views))
$(LANE_BUILD)/pdn/2_pdn.odb: $(LANE_BUILD)/pdn/inputs.sha
	$(call run_stage,flow/lane/pdn.tcl,$(@D),$(lane_views) STAGE_IN=$(LANE_BUILD)/floorplan/1_floorplan.odb)

# Scan flops
$(LANE_BUILD)/scan/inputs.sha: $(LANE_BUILD)/pdn/2_pdn.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/lane/scan.tcl flow/common/scan.tcl $(lane_common),$(lane_views))
$(LANE_BUILD)/scan/3_scan.odb: $(LANE_BUILD)/scan/inputs.sha
	$(call run_stage,flow/lane/scan.tcl,$(@D),$(lane_views) STAGE_IN=$(LANE_BUILD)/pdn/2_pdn.odb)

# Global placement and scan stitching
$(LANE_BUILD)/global_place/inputs.sha: $(LANE_BUILD)/scan/3_scan.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/lane/global_place.tcl flow/common/scan.tcl flow/common/spares.tcl $(lane_common),$(lane_views) $(lane_place_settings))
$(LANE_BUILD)/global_place/4_global_place.odb: $(LANE_BUILD)/global_place/inputs.sha
	$(call run_stage,flow/lane/global_place.tcl,$(@D),$(lane_views) $(lane_place_settings) STAGE_IN=$(LANE_BUILD)/scan/3_scan.odb)

# Repair and detailed placement
$(LANE_BUILD)/place/inputs.sha: $(LANE_BUILD)/global_place/4_global_place.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/lane/place.tcl $(lane_common),$(lane_views) $(lane_repair_settings))
$(LANE_BUILD)/place/5_place.odb: $(LANE_BUILD)/place/inputs.sha
	$(call run_stage,flow/lane/place.tcl,$(@D),$(lane_views) $(lane_repair_settings) STAGE_IN=$(LANE_BUILD)/global_place/4_global_place.odb)
	cat $(@D)/reports/5_place.wns.rpt

# Checks for CI on the globally placed lane
lane-check: $(LANE_BUILD)/global_place/4_global_place.odb
	$(call run_stage,flow/lane/check.tcl,$(LANE_BUILD)/check,$(lane_views) STAGE_IN=$<)
	$(call check_unmatched,$(LANE_BUILD)/check/log)
	grep 'CHECK PASS' $(LANE_BUILD)/check/log

lane-floorplan-check: $(LANE_BUILD)/place/5_place.odb
	python3 scripts/check_floorplan.py --def $(<:.odb=.def) --settings flow/lane/lane.mk \
	  --netlist $(LANE_NETLIST) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS))

lane-equivalence: $(LANE_BUILD)/global_place/4_global_place.odb
	$(call run_equivalence,$(realpath $(LANE_BUILD))/equivalence,$(LANE),$(LANE_RTL),$(<:.odb=.v),$(LANE_BUILD)/synth/hints,$(CELL_LIBS_SS) $(LANE_MACRO_LIBS),scan_out)

# The routed lane's netlist against the RTL, for a part signed off without
# a full proof of that pair
.PHONY: lane-equivalence-final
lane-equivalence-final:
	test -s $(LANE_BUILD)/final/$(LANE).v
	$(call run_equivalence,$(realpath $(LANE_BUILD))/equivalence_final,$(LANE),$(LANE_RTL),$(LANE_BUILD)/final/$(LANE).v,$(LANE_BUILD)/synth/hints,$(CELL_LIBS_SS) $(LANE_MACRO_LIBS),scan_out)

# The design description for early sign-off, until designs/ holds the lane's own.
# LANE_SIGNOFF_ARGS can point at another one.
LANE_DESIGN_JSON  := $(firstword $(wildcard designs/$(LANE).json) build/f1/$(LANE).json)
LANE_SIGNOFF_ARGS ?= -D design_json=$(LANE_DESIGN_JSON)
lane-early: $(LANE_BUILD)/global_place/4_global_place.odb
	signoff run signoff/$(LANE).toml $(LANE_SIGNOFF_ARGS) -j $(THREADS) --early $(<:.odb=.def)

ci-lane: lane-check lane-floorplan-check lane-equivalence lane-early

# Clock tree. Trunks are estimated on M5 and built from LVT buffers, which keep the
# insertion delay and its share of the 5% derate small. The slew aim at SS leaves
# the 60 ps limit at TT with room, and the skew bound keeps the port registers
# within 30 ps of the mean.
LANE_CORNERS         := ss ff
LANE_CLOCK_LAYER     := M5
LANE_CTS_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
LANE_CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
LANE_CTS_MAX_SLEW    := 55
LANE_CTS_MAX_SKEW    := 15
LANE_MACRO_CLOCK_PINS := clk wclk rclk
LANE_MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
LANE_MACRO_CLOCK_DEPTH  := 1
LANE_PORT_OFFSET     := 30

# Hold keeps 4 ps at the tree and global-route stages, on estimated wires. The
# repair on extracted wires after routing then pads only the ends that miss
# its own 7 ps (LANE_ROUTED_HOLD_MARGIN).
LANE_HOLD_MARGIN     := 4
# With LANE_MACRO_HOLD_AT_ROUTE = 1 the tree stage leaves the SRAMs' data
# inputs to the global-route stage, whose estimate of the SRAMs' clock wires
# is nearer the extracted one (flow/lane/cts.tcl).
LANE_MACRO_HOLD_AT_ROUTE := 0

# Scan order after the tree. A shift link between flops of one leaf net needs
# no hold buffer, and one whose capture flop is clocked more than 5 ps after
# its launch flop at FF needs most. The chains' order prices a change of leaf
# at 8 um of wire and such a link at 20 um, and may not get longer in all.
LANE_SCAN_LINK_SKEW  := 5
LANE_SCAN_LATE_COST  := 20
LANE_SCAN_LEAF_COST  := 8

lane_corner_views := CORNERS='$(LANE_CORNERS)' CELL_LIBS_SS='$(CELL_LIBS_SS)' \
  CELL_LIBS_TT='$(CELL_LIBS_TT)' CELL_LIBS_FF='$(CELL_LIBS_FF)'
lane_cts_settings := CLOCK_LAYER=$(LANE_CLOCK_LAYER) CTS_BUFFERS='$(LANE_CTS_BUFFERS)' \
  CTS_ROOT_BUFFER=$(LANE_CTS_ROOT_BUFFER) CTS_MAX_SLEW=$(LANE_CTS_MAX_SLEW) \
  CTS_MAX_SKEW=$(LANE_CTS_MAX_SKEW) MACRO_CLOCK_PINS='$(LANE_MACRO_CLOCK_PINS)' MACRO_CLOCK_BUFFER=$(LANE_MACRO_CLOCK_BUFFER) \
  MACRO_CLOCK_DEPTH=$(LANE_MACRO_CLOCK_DEPTH) MACRO_HOLD_AT_ROUTE=$(LANE_MACRO_HOLD_AT_ROUTE) \
  HOLD_MARGIN=$(LANE_HOLD_MARGIN) SCAN_CHAINS=$(LANE_SCAN_CHAINS) \
  SCAN_LINK_SKEW=$(LANE_SCAN_LINK_SKEW) SCAN_LATE_COST=$(LANE_SCAN_LATE_COST) \
  SCAN_LEAF_COST=$(LANE_SCAN_LEAF_COST) $(lane_repair_settings)

.PHONY: lane-cts lane-route lane-final lane-views lane-signoff
lane-cts: $(LANE_BUILD)/cts/6_cts.odb

$(LANE_BUILD)/cts/inputs.sha: $(LANE_BUILD)/place/5_place.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/lane/cts.tcl flow/common/clock.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/scan_order.py $(lane_common),$(lane_views) $(lane_corner_views) $(lane_cts_settings))
$(LANE_BUILD)/cts/6_cts.odb: $(LANE_BUILD)/cts/inputs.sha
	$(call run_stage,flow/lane/cts.tcl,$(@D),$(lane_views) $(lane_corner_views) $(lane_cts_settings) STAGE_IN=$(LANE_BUILD)/place/5_place.odb)
	$(call check_unmatched,$(@D)/log)
	python3 scripts/clock_tree.py $(@D)/reports/6_cts.clock_arrivals.tsv --max-offset $(LANE_PORT_OFFSET) \
	  > $(@D)/reports/6_cts.clock_summary.txt || { cat $(@D)/reports/6_cts.clock_summary.txt; exit 1; }
	cat $(@D)/reports/6_cts.clock_summary.txt
	cat $(@D)/reports/6_cts.corners.rpt

# Routing. Clock nets keep to M4 and up, where the estimate of the tree stage put them.
LANE_CLOCK_LAYERS     := M4-M6
LANE_ROUTE_ADJUSTMENT := 0.25
# The scan_in[2] path into the first flop of chain 2 came 6 ps under its
# global-route hold estimate once extracted, so the routed lane is repaired on
# extracted wires as the top is, keeping 7 ps of hold.
LANE_ROUTED_HOOKS := tools/hooks/routed_repair.tcl
LANE_ROUTED_HOLD_MARGIN := 7
# Setup margin of the repair on extracted wires, for a hook that takes one
# (empty for the base's hook)
LANE_ROUTED_SETUP_MARGIN :=
lane_route_settings := CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) ROUTE_ADJUSTMENT=$(LANE_ROUTE_ADJUSTMENT) \
  ROUTED_HOOKS='$(LANE_ROUTED_HOOKS)' ROUTED_HOLD_MARGIN=$(LANE_ROUTED_HOLD_MARGIN) \
  FILL_CELLS='$(FILL_CELLS)' CLOCK_LAYER=$(LANE_CLOCK_LAYER) HOLD_MARGIN=$(LANE_HOLD_MARGIN) $(lane_repair_settings)
ifneq ($(strip $(LANE_ROUTED_SETUP_MARGIN)),)
lane_route_settings += ROUTED_SETUP_MARGIN=$(LANE_ROUTED_SETUP_MARGIN)
endif

lane-route: $(LANE_BUILD)/route/7_route.odb

$(LANE_BUILD)/route/inputs.sha: $(LANE_BUILD)/cts/6_cts.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/lane/route.tcl $(lane_common) $(LANE_ROUTED_HOOKS),$(lane_views) $(lane_corner_views) $(lane_route_settings))
$(LANE_BUILD)/route/7_route.odb: $(LANE_BUILD)/route/inputs.sha
	$(call run_stage,flow/lane/route.tcl,$(@D),$(lane_views) $(lane_corner_views) $(lane_route_settings) STAGE_IN=$(LANE_BUILD)/cts/6_cts.odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/7_global_route.corners.rpt $(@D)/reports/7_global_route_repaired.corners.rpt
	grep -E 'DRT-0199' $(@D)/log | tail -1

# Hold in scan shift on extracted wires, with the routed margin, then fillers
LANE_SHIFT_HOLD_MARGIN := $(LANE_ROUTED_HOLD_MARGIN)
lane_shift_settings := $(lane_route_settings) SDC=$(LANE_SHIFT_SDC) STAGE_HOOKS= \
  ROUTED_HOLD_MARGIN=$(LANE_SHIFT_HOLD_MARGIN)

.PHONY: lane-shift-hold
lane-shift-hold: $(LANE_BUILD)/shift_hold/7_shift_hold.odb

$(LANE_BUILD)/shift_hold/inputs.sha: $(LANE_BUILD)/route/7_route.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/common/shift_hold.tcl flow/common/setup.tcl $(LANE_SHIFT_SDC) $(LANE_ROUTED_HOOKS),$(lane_views) $(lane_corner_views) $(lane_shift_settings))
$(LANE_BUILD)/shift_hold/7_shift_hold.odb: $(LANE_BUILD)/shift_hold/inputs.sha
	$(call run_stage,flow/common/shift_hold.tcl,$(@D),$(lane_views) $(lane_corner_views) $(lane_shift_settings) STAGE_IN=$(LANE_BUILD)/route/7_route.odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/7_shift_hold_before.corners.rpt $(@D)/reports/7_shift_hold_after.corners.rpt

# Leakage recovery on the routed lane. SLVT and LVT cells go up one threshold
# where every pin keeps this much setup slack at SS on extracted wires, above
# the lane's worst path, so no path near the limit is slowed.
LANE_FINAL_CORNERS := ss tt ff
LANE_LEAKAGE_SETUP_MARGIN := 60
# Slew aim of the swaps: the library's 320 ps less the repair margin
LANE_LEAKAGE_MAX_SLEW := 288
lane_leakage_settings := LEAKAGE_SETUP_MARGIN=$(LANE_LEAKAGE_SETUP_MARGIN) LEAKAGE_MAX_SLEW=$(LANE_LEAKAGE_MAX_SLEW) \
  HOLD_MARGIN=$(LANE_HOLD_MARGIN)

.PHONY: lane-leakage
lane-leakage: $(LANE_BUILD)/leakage/7_leakage.odb

$(LANE_BUILD)/leakage/inputs.sha: $(LANE_BUILD)/shift_hold/7_shift_hold.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/common/leakage.tcl $(lane_common),$(lane_views) $(lane_corner_views) $(LANE_FINAL_CORNERS) $(lane_leakage_settings))
$(LANE_BUILD)/leakage/7_leakage.odb: $(LANE_BUILD)/leakage/inputs.sha
	$(call run_stage,flow/common/leakage.tcl,$(@D),$(lane_views) $(lane_corner_views) CORNERS='$(LANE_FINAL_CORNERS)' \
	  $(lane_leakage_settings) STAGE_IN=$(LANE_BUILD)/shift_hold/7_shift_hold.odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/7_leakage.vt.rpt $(@D)/reports/7_leakage.power.rpt $(@D)/reports/7_leakage.corners.rpt

# Final database, DEF and netlist ahead of extraction, then the GDS and a picture
LANE_PICTURE_WIDTH := 800
lane_final := $(LANE_BUILD)/final/$(LANE)

lane-final: $(lane_final).gds $(lane_final).png

$(LANE_BUILD)/final/inputs.sha: $(LANE_BUILD)/leakage/7_leakage.odb FORCE
	$(call hash_inputs,$(<:.odb=.def) flow/lane/finish.tcl flow/common/clock.tcl $(lane_common),$(lane_views) $(LANE_FINAL_CORNERS))
$(lane_final).odb: $(LANE_BUILD)/final/inputs.sha
	$(call run_stage,flow/lane/finish.tcl,$(@D),$(lane_views) $(lane_corner_views) CORNERS='$(LANE_FINAL_CORNERS)' \
	  CLOCK_LAYER=$(LANE_CLOCK_LAYER) STAGE_IN=$(LANE_BUILD)/leakage/7_leakage.odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/8_final.corners.rpt
$(lane_final).def $(lane_final).v: $(lane_final).odb ;

# The GDS is redone when the content of its inputs changes, not their dates:
# a GDS written again differs in its time stamps, and the top's sign-off then
# finds that no run of the lane's own judged it.
$(LANE_BUILD)/final/gds_inputs.sha: $(lane_final).def FORCE
	$(call hash_inputs,$< flow/common/gds_merge.py,$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS) $(CELL_GDS) $(GDS_EMPTY_CELLS))
$(lane_final).gds: $(LANE_BUILD)/final/gds_inputs.sha
	klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd def_file=$(lane_final).def -rd design=$(LANE) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)' -rd gds='$(CELL_GDS)' \
	  -rd empty='$(GDS_EMPTY_CELLS)' -rd out=$@ -r flow/common/gds_merge.py > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

$(lane_final).png: $(lane_final).def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(LANE_MACRO_LEFS)' \
	  DEF=$< WIDTH=$(LANE_PICTURE_WIDTH) PICTURE=$@ \
	  openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }

# Hand-off views: abstract LEF, and Liberty at each corner from a session of its own
lane_views_dir := $(LANE_BUILD)/views
lane-views: $(foreach c,SS TT FF,$(lane_views_dir)/$(LANE)_$(c).lib) $(lane_views_dir)/$(LANE).lef

$(lane_views_dir)/$(LANE).views.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(lane_views_dir)/$(LANE)_%.lib: $(lane_final).odb $(lane_views_dir)/$(LANE).views.sdc flow/lane/views.tcl
	$(call run_stage,flow/lane/views.tcl,$(@D)/$*,$(lane_views) CELL_LIBS='$(CELL_LIBS_$*)' \
	  VIEW_SDC=$(lane_views_dir)/$(LANE).views.sdc VIEW_CORNER=$* WRITE_LEF=$(if $(filter SS,$*),1,0) STAGE_IN=$<)
	mv $(@D)/$*/$(@F) $@
	$(if $(filter SS,$*),mv $(@D)/$*/$(LANE).lef $(@D)/$(LANE).lef)
$(lane_views_dir)/$(LANE).lef: $(lane_views_dir)/$(LANE)_SS.lib

lane-signoff: $(lane_final).gds
	signoff run signoff/$(LANE).toml $(LANE_SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/$(LANE)
