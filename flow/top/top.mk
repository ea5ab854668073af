# Top level handsaw_dce: synthesis, floorplan, grid, scan and placement

TOP       := handsaw_dce
TOP_BUILD := build/$(TOP)
TOP_RTL   := $(sort $(wildcard rtl/top/*.sv))
TOP_SDC   := constraints/handsaw_dce.func.sdc

# The lane as a macro: the abstract and slow timing view that the lane flow
# writes. Until the view exists, synthesis keeps the lane as a black box with
# its RTL ports.
TOP_LANE_LEF ?= $(LANE_BUILD)/abstract/dce_lane.lef
TOP_LANE_LIB ?= $(wildcard $(LANE_BUILD)/abstract/dce_lane_SS.lib)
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

# The reset synchronizers' first stages are the top's only flops with an
# asynchronous clear, so the kit's list keeps its clear flop here.
TOP_DONT_USE := $(filter-out DFFASR*,$(DONT_USE))

# Floorplan. The die follows from the lane's outline, the 12 um channels and
# the band, whose strips above and below the banks hold the lane-side registers.
TOP_LANE_CHANNEL := 12
TOP_BAND_STRIP   := 13
TOP_BANK_CHANNEL := 10
TOP_PAIR_GAP     := 2.16
TOP_HUB_WIDTH    := 48
TOP_MACRO_HALO   := 1.0
TOP_TAP_DISTANCE := 25
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7

# Power grid. The M7 straps also set where the south pins may go.
TOP_M7_STRAP_WIDTH  := 0.544
TOP_M7_STRAP_PITCH  := 10.8
TOP_M7_STRAP_OFFSET := 2.7
TOP_V6_CUT_PITCH    := 0.078

# Scan and placement. The hub's fences keep to the middle HUB_HEIGHT um of
# the band, which holds every crossbar stage under 150 um.
TOP_SCAN_STRIP         := 10.8
TOP_SCAN_ENABLE_FANOUT := 16
TOP_PLACE_DENSITY      := 0.55
TOP_FENCE_HALO         := 0.54
TOP_HUB_HEIGHT         := 40
TOP_PLACE_SEED         := 1

top_views := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=flow/common \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
  CELL_LIBS='$(CELL_LIBS_SS)' MACRO_LIBS='$(TOP_MACRO_LIBS)' DONT_USE='$(TOP_DONT_USE)' \
  DESIGN=$(TOP) SDC=$(TOP_SDC) PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) \
  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)
top_grid_settings := M7_STRAP_WIDTH=$(TOP_M7_STRAP_WIDTH) M7_STRAP_PITCH=$(TOP_M7_STRAP_PITCH) \
  M7_STRAP_OFFSET=$(TOP_M7_STRAP_OFFSET) V6_CUT_PITCH=$(TOP_V6_CUT_PITCH)
top_floorplan_settings := LANE_CHANNEL=$(TOP_LANE_CHANNEL) BAND_STRIP=$(TOP_BAND_STRIP) \
  BANK_CHANNEL=$(TOP_BANK_CHANNEL) PAIR_GAP=$(TOP_PAIR_GAP) HUB_WIDTH=$(TOP_HUB_WIDTH) \
  MACRO_HALO=$(TOP_MACRO_HALO) TAP_DISTANCE=$(TOP_TAP_DISTANCE) $(top_grid_settings)
top_place_settings := PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_SEED=$(TOP_PLACE_SEED) \
  FENCE_HALO=$(TOP_FENCE_HALO) HUB_HEIGHT=$(TOP_HUB_HEIGHT) \
  SCAN_STRIP=$(TOP_SCAN_STRIP) SCAN_ENABLE_FANOUT=$(TOP_SCAN_ENABLE_FANOUT)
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
$(TOP_BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(TOP_SYNTH_RTL) $(TOP_SDC) $(TOP_LANE_LIB) tools/synth.tcl tools/tools.mk,$(CELL_LIBS_SS) $(TOP_MACRO_LIBS) $(TOP_DONT_USE) $(CLOCK_GATE) $(TOP_BLACKBOXES))
$(TOP_BUILD)/synth/$(TOP).v: export SYNTH_BLACKBOXES = $(TOP_BLACKBOXES)
$(TOP_BUILD)/synth/$(TOP).v: DONT_USE := $(TOP_DONT_USE)
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.sha
	$(call run_synthesis,$(@D),$(TOP),$(TOP_SYNTH_RTL),$(TOP_SDC),$(CELL_LIBS_SS),$(TOP_MACRO_LIBS))
	python3 scripts/cell_counts.py $@ --macro fakeram_256x128 --macro dce_lane --out $(@D)/cell_counts.txt

# Floorplan: lanes, banks, keep-outs, taps and pins
$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_BUILD)/synth/$(TOP).v FORCE
	$(call hash_inputs,$< flow/top/floorplan.tcl $(top_common),$(top_views) $(top_floorplan_settings))
$(TOP_BUILD)/floorplan/1_floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(call run_stage,flow/top/floorplan.tcl,$(@D),$(top_views) $(top_floorplan_settings) NETLIST=$(TOP_BUILD)/synth/$(TOP).v)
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
	$(call hash_inputs,$(<:.odb=.def) flow/top/global_place.tcl flow/common/scan.tcl $(top_common),$(top_views) $(top_place_settings))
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
