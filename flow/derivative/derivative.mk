# Rules of a derivative (DERIVATIVE set): its copy of the RTL and bench, its
# design descriptions, its early and function checks, sign-off of both levels
# and the project's checks on its layouts. flow/derivative/$(DERIVATIVE).mk
# names the levels and build folders.

# Revision 2's patches, then the derivative's own (eco/*.DERIVATIVE.patch)
DERIVATIVE_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(sort $(wildcard eco/*.$(DERIVATIVE).patch))
DERIVATIVE_COPIED  := rtl tb designs
derivative_copied_files = $(sort $(shell find $(DERIVATIVE_COPIED) -type f))
DERIVATIVE_TOP_JSON  := $(TOP_BUILD)/$(TOP).json
DERIVATIVE_LANE_JSON := $(LANE_BUILD)/$(LANE).json

.PHONY: derivative-src derivative-base
derivative-src: $(DERIVATIVE_TOP_JSON) $(DERIVATIVE_LANE_JSON)

$(DERIVATIVE_SRC)/inputs.sha: FORCE
	$(call hash_inputs,$(DERIVATIVE_PATCHES) $(derivative_copied_files),$(DERIVATIVE_COPIED))
$(DERIVATIVE_SRC)/patched: $(DERIVATIVE_SRC)/inputs.sha
	rm -rf $(addprefix $(DERIVATIVE_SRC)/,$(DERIVATIVE_COPIED))
	cp -r $(DERIVATIVE_COPIED) $(DERIVATIVE_SRC)/
	set -e; for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_SRC) < $$patch; done
	touch $@

# Design descriptions of both levels with the copy's RTL and bench
$(DERIVATIVE_TOP_JSON): $(DERIVATIVE_SRC)/patched scripts/eco_design.py
	python3 scripts/eco_design.py --design $(DERIVATIVE_SRC)/designs/$(TOP).json --copy $(DERIVATIVE_SRC) --out $@
$(DERIVATIVE_LANE_JSON): $(DERIVATIVE_SRC)/patched scripts/eco_design.py
	@mkdir -p $(@D)
	python3 scripts/eco_design.py --design $(DERIVATIVE_SRC)/designs/$(LANE).json --copy $(DERIVATIVE_SRC) --out $@

# The 1.2 top's floorplan, which the derivative's pin offsets count from.
# Its pins are placed there and stay fixed to the end of the flow. A part
# that keeps the 1.2 outlines and pins (DERIVATIVE_BASE_FINAL) takes both 1.2
# levels to their final layouts, which its frozen checks start from.
DERIVATIVE_BASE_PINS := build/$(TOP)/floorplan/1_floorplan.def
DERIVATIVE_BASE_FINAL ?=
ifeq ($(DERIVATIVE_BASE_FINAL),1)
derivative-base:
	$(MAKE) --no-print-directory DERIVATIVE= lane-final lane-views
	$(MAKE) --no-print-directory DERIVATIVE= top-final
else
derivative-base:
	$(MAKE) --no-print-directory DERIVATIVE= lane-views
	$(MAKE) --no-print-directory DERIVATIVE= top-floorplan
endif

# The integration notes' pin table against the routed top's pins
.PHONY: derivative-check-pins
derivative-check-pins: derivative-base $(top_final).def scripts/pin_offsets.py
	python3 scripts/pin_offsets.py --base $(DERIVATIVE_BASE_PINS) --def $(top_final).def --check doc/integration.rst

# Early checks for CI: each level's synthesized netlist under its sign-off
# configuration (the top's lanes as black boxes until the lane's views exist)
.PHONY: derivative-early derivative-function
derivative-early: derivative-src $(LANE_BUILD)/synth/$(LANE).v $(TOP_BUILD)/synth/$(TOP).v
	signoff run signoff/$(DERIVATIVE_LANE).toml --early $(LANE_BUILD)/synth/$(LANE).v -j $(THREADS) --out $(LANE_BUILD)/early_synth
	signoff run signoff/$(DERIVATIVE_TOP).toml --early $(TOP_BUILD)/synth/$(TOP).v -j $(THREADS) --out $(TOP_BUILD)/early_synth

# The copy's bench alone, through the top
.PHONY: derivative-bench
derivative-bench: derivative-src
	signoff run signoff/$(DERIVATIVE_TOP).toml --only lock,design,bench -j $(THREADS) \
	  --out build/signoff/ci_bench_$(DERIVATIVE_TOP)

# The copy's bench, mutants and coverage through the top
derivative-function: derivative-src
	signoff run signoff/$(DERIVATIVE_TOP).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/ci_$(DERIVATIVE_TOP)

# Sign-off of the derivative's levels
.PHONY: derivative-lane-signoff-full derivative-top-signoff-full
derivative-lane-signoff-full: derivative-src
	signoff run signoff/$(DERIVATIVE_LANE).toml --out build/signoff/$(DERIVATIVE_LANE) -j $(THREADS) $(SIGNOFF_FLAGS)

derivative-top-signoff-full: derivative-src
	signoff run signoff/$(DERIVATIVE_TOP).toml --out build/signoff/$(DERIVATIVE_TOP) -j $(THREADS) $(SIGNOFF_FLAGS)

# The project's checks on the derivative's layouts
.PHONY: derivative-check-scan-final derivative-check-xprop derivative-check-vt
derivative-check-scan-final: lane-final top-final
	$(MAKE) --no-print-directory check-scan SCAN_LANE_NETLIST=$(lane_final).v SCAN_TOP_NETLIST=$(top_final).v

# A derivative's own RTL files and the models of cells that its RTL names
# beyond the kit's RVT ones come from its settings
DERIVATIVE_NEW_RTL ?=
DERIVATIVE_XPROP_CELLS ?=
derivative-check-xprop: $(DERIVATIVE_SRC)/patched $(XPROP_TB) $(DERIVATIVE_XPROP_CELLS)
	test -n '$(XPROP_CELLS)'
	$(call xprop_run,$(XPROP_BUILD),$(addprefix $(DERIVATIVE_SRC)/,$(filter rtl/%,$(XPROP_RTL)) $(DERIVATIVE_NEW_RTL)) \
	  $(filter-out rtl/%,$(XPROP_RTL)) $(DERIVATIVE_XPROP_CELLS))

# Threshold-voltage mix of each level at placement and after routing,
# against the release's SLVT ceiling
DERIVATIVE_MAX_SLVT_PCT := 28
DERIVATIVE_VT_BUILD := $(CHECKS_BUILD)/vt
derivative-check-vt: $(LANE_BUILD)/place/5_place.def $(lane_final).def $(TOP_BUILD)/place/5_place.def $(top_final).def
	mkdir -p $(DERIVATIVE_VT_BUILD)
	python3 scripts/vt_share.py --max-slvt-pct $(DERIVATIVE_MAX_SLVT_PCT) --report $(DERIVATIVE_VT_BUILD)/vt_share.rpt \
	  --def $(DERIVATIVE_LANE):placed=$(LANE_BUILD)/place/5_place.def --def $(DERIVATIVE_LANE):routed=$(lane_final).def \
	  --def $(DERIVATIVE_TOP):placed=$(TOP_BUILD)/place/5_place.def --def $(DERIVATIVE_TOP):routed=$(top_final).def

# Sign-off of the derivative: both levels from the checkout to GDS, both
# sign-off runs and the project's checks. A part in the 1.2 outlines builds
# the 1.2 layouts first, and its frozen checks hold the pins that the pin
# table checks on a part with outlines of its own.
DERIVATIVE_CHECKS := derivative-check-scan-final derivative-check-xprop check-flat-timing \
  check-spares derivative-check-vt lane-floorplan-check top-floorplan-check top-final-crossbar
DERIVATIVE_EXTRA_STEPS ?=
ifeq ($(DERIVATIVE_BASE_FINAL),1)
override SIGNOFF_STEPS := derivative-base lane-final lane-views derivative-lane-signoff-full top-final \
  derivative-top-signoff-full $(DERIVATIVE_CHECKS) $(DERIVATIVE_EXTRA_STEPS)
else
override SIGNOFF_STEPS := lane-final lane-views derivative-lane-signoff-full top-final \
  derivative-top-signoff-full $(DERIVATIVE_CHECKS) derivative-check-pins
endif

# Setup slack at SS of the register gates' enables on the release 1.3
# layouts (the 1.2 lane and the revision-2 top), from their sign-off
# parasitics in ENABLE_REFERENCE, with the reset's paths left out
ENABLE_REFERENCE ?= build/signoff/reference_13
ENABLE_BUILD := $(CHECKS_BUILD)/enables_13
.PHONY: lp-enable-slack
lp-enable-slack:
	test -n '$(LP_LANE_ENABLES)'
	$(call run_timing,scripts/enable_slack.tcl,$(ENABLE_BUILD)/lane,LIBS='$(CELL_LIBS_SS) $(LANE_MACRO_LIBS)' \
	  NETLIST=build/dce_lane/final/dce_lane.v TOP=dce_lane SDC=constraints/dce_lane.func.sdc \
	  SPEF=$(ENABLE_REFERENCE)/lane/parasitics/SS.spef CAPTURES=$(LP_LANE_ENABLES) RESET_SOURCES=rst_n \
	  OUT=$(ENABLE_BUILD)/lane.tsv)
	grep -q '^ENABLE done' $(ENABLE_BUILD)/lane/log || { grep ENABLE $(ENABLE_BUILD)/lane/log; exit 1; }
	$(call run_timing,scripts/enable_slack.tcl,$(ENABLE_BUILD)/top,LIBS='$(CELL_LIBS_SS) $(TOP_BANK_LIB) build/dce_lane/views/dce_lane_SS.lib' \
	  NETLIST=build/handsaw_dce_eco1/final/handsaw_dce.v TOP=handsaw_dce SDC=constraints/handsaw_dce.func.sdc \
	  SPEF=$(ENABLE_REFERENCE)/top/parasitics/SS.spef CAPTURES=$(LP_TOP_ENABLES) RESET_SOURCES='u_clock_reset.*' \
	  OUT=$(ENABLE_BUILD)/top.tsv)
	grep -q '^ENABLE done' $(ENABLE_BUILD)/top/log || { grep ENABLE $(ENABLE_BUILD)/top/log; exit 1; }
	cat $(ENABLE_BUILD)/lane.tsv $(ENABLE_BUILD)/top.tsv
