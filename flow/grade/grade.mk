# Rules of a speed grade (GRADE set): the grade's copy of the RTL and bench,
# its design descriptions, sign-off of both levels and the project's checks
# on its layouts. flow/grade/$(GRADE).mk names the levels and build folders.

GRADE_SRC := $(TOP_BUILD)/src
# Revision 2's patches, then any patch of the grade's own (eco/*.GRADE.patch)
GRADE_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(sort $(wildcard eco/*.$(GRADE).patch))
GRADE_COPIED  := rtl tb designs
grade_copied_files = $(sort $(shell find $(GRADE_COPIED) -type f))
GRADE_PERIOD_NS := $(shell sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' $(TOP_SDC) | awk '{ printf "%.3f", $$1 / 1000 }')
GRADE_TOP_JSON  := $(TOP_BUILD)/$(TOP).json
GRADE_LANE_JSON := $(LANE_BUILD)/$(LANE).json

.PHONY: grade-src grade-base
grade-src: $(GRADE_TOP_JSON) $(GRADE_LANE_JSON)

$(GRADE_SRC)/inputs.sha: FORCE
	$(call hash_inputs,$(GRADE_PATCHES) $(grade_copied_files),$(GRADE_COPIED))
$(GRADE_SRC)/patched: $(GRADE_SRC)/inputs.sha
	rm -rf $(addprefix $(GRADE_SRC)/,$(GRADE_COPIED))
	cp -r $(GRADE_COPIED) $(GRADE_SRC)/
	set -e; for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch; done
	touch $@

# Design descriptions at the grade's clock: the top's from the copy, and the
# lane's with its RTL from the checkout (the lane is revision 2's as it is)
# and the copy's bench
$(GRADE_TOP_JSON): $(GRADE_SRC)/patched scripts/eco_design.py $(TOP_SDC)
	python3 scripts/eco_design.py --design $(GRADE_SRC)/designs/$(TOP).json --copy $(GRADE_SRC) \
	  --period clk=$(GRADE_PERIOD_NS) --out $@
$(GRADE_LANE_JSON): $(GRADE_SRC)/patched scripts/eco_design.py $(LANE_SDC)
	@mkdir -p $(@D)
	python3 scripts/eco_design.py --design $(GRADE_SRC)/designs/$(LANE).json --copy $(GRADE_SRC) \
	  --bench-only --period clk=$(GRADE_PERIOD_NS) --out $@

# The 1.2 layouts that the grade starts from: the lane's synthesized netlist
# and the routed top, whose DEF is the frozen check's start. The top reads
# the 1.2 lane's views, which its makefile finds when it is read, so the lane
# and its views come first, in a make of their own.
grade-base:
	$(MAKE) --no-print-directory GRADE= lane-final lane-views
	$(MAKE) --no-print-directory GRADE= top-final

# Early checks of the grade for CI: the top's synthesis under the grade's
# constraints (the lanes as black boxes until the grade's lane views exist)
# and the 1.2 lane's netlist, each under its level's sign-off configuration
.PHONY: grade-early
grade-early: grade-src $(TOP_BUILD)/synth/$(TOP).v
	signoff run signoff/$(GRADE_TOP).toml --early $(TOP_BUILD)/synth/$(TOP).v -j $(THREADS) --out $(TOP_BUILD)/early_synth
	signoff run signoff/$(GRADE_LANE).toml --early $(LANE_NETLIST) -j $(THREADS) --out $(LANE_BUILD)/early_synth

# The grade's bench on its copy of the RTL, at the grade's period
.PHONY: grade-bench
grade-bench: grade-src
	signoff run signoff/$(GRADE_TOP).toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_$(GRADE_TOP)

# Sign-off of the grade's levels
.PHONY: grade-lane-signoff-full grade-top-signoff-full
grade-lane-signoff-full: grade-src
	signoff run signoff/$(GRADE_LANE).toml --out build/signoff/$(GRADE_LANE) -j $(THREADS) $(SIGNOFF_FLAGS)

grade-top-signoff-full: grade-src grade-base
	signoff run signoff/$(GRADE_TOP).toml --out build/signoff/$(GRADE_TOP) -j $(THREADS) $(SIGNOFF_FLAGS)

# The project's checks on the grade's layouts
.PHONY: grade-check-scan-final grade-check-xprop grade-check-vt grade-check-lane-clocks
grade-check-scan-final: lane-final top-final
	$(MAKE) --no-print-directory check-scan SCAN_LANE_NETLIST=$(lane_final).v SCAN_TOP_NETLIST=$(top_final).v

grade-check-xprop: $(GRADE_SRC)/patched $(XPROP_TB)
	test -n '$(XPROP_CELLS)'
	$(call xprop_run,$(XPROP_BUILD),$(addprefix $(GRADE_SRC)/,$(filter rtl/%,$(XPROP_RTL))) $(filter-out rtl/%,$(XPROP_RTL)))

# Threshold-voltage mix of each level at placement and after routing, against
# the grade's SLVT ceiling
GRADE_MAX_SLVT_PCT := 28
VT_BUILD := $(CHECKS_BUILD)/vt
grade-check-vt: $(LANE_BUILD)/place/5_place.def $(lane_final).def $(TOP_BUILD)/place/5_place.def $(top_final).def
	mkdir -p $(VT_BUILD)
	python3 scripts/vt_share.py --max-slvt-pct $(GRADE_MAX_SLVT_PCT) --report $(VT_BUILD)/vt_share.rpt \
	  --def $(GRADE_LANE):placed=$(LANE_BUILD)/place/5_place.def --def $(GRADE_LANE):routed=$(lane_final).def \
	  --def $(GRADE_TOP):placed=$(TOP_BUILD)/place/5_place.def --def $(GRADE_TOP):routed=$(top_final).def

# The lanes' registers against the top's: mean clock arrival at SS on the
# sign-off parasitics, and the worst path of each class of the timing study
GRADE_STUDY := $(CHECKS_BUILD)/study
grade-check-lane-clocks: $(lane_final).v $(top_final).v
	rm -rf $(GRADE_STUDY)
	$(call run_timing,scripts/grade_study.tcl,$(GRADE_STUDY)/flat_SS,LEVEL=flat LIBS='$(call corner_libs,SS)' \
	  LANE_NETLIST=$(lane_final).v LANE_SPEF=$(FLAT_LANE_PARASITICS)/SS.spef \
	  TOP_NETLIST=$(top_final).v TOP_SPEF=$(FLAT_TOP_PARASITICS)/SS.spef SDC=$(TOP_SDC))
	$(call run_timing,scripts/grade_study.tcl,$(GRADE_STUDY)/lane_SS,LEVEL=lane LIBS='$(call corner_libs,SS)' \
	  LANE_NETLIST=$(lane_final).v LANE_SPEF=$(FLAT_LANE_PARASITICS)/SS.spef SDC=$(LANE_SDC))
	python3 scripts/lane_clocks.py --study $(GRADE_STUDY)/flat_SS --study $(GRADE_STUDY)/lane_SS \
	  --min-offset $(GRADE_LANE_CLOCK_MIN) --max-offset $(GRADE_LANE_CLOCK_MAX) --report $(GRADE_STUDY)/summary.txt

# Sign-off of the grade: the 1.2 base that the frozen check starts from, both
# levels from the checkout to GDS, both sign-off runs and the project's checks
override SIGNOFF_STEPS := grade-base lane-final lane-views grade-lane-signoff-full top-final \
  grade-top-signoff-full grade-check-scan-final grade-check-xprop check-flat-timing \
  grade-check-lane-clocks check-spares grade-check-vt lane-floorplan-check top-floorplan-check \
  top-final-crossbar
