# Handsaw-DCE build. Outputs go to build/; the tools behind each step are in tools/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/common/kit.mk
include flow/common/stages.mk
# A speed grade other than the product's 1.0625 GHz (GRADE=1188) sets its own
# build folders and constraints before the levels' makefiles are read
GRADE ?=
ifneq ($(strip $(GRADE)),)
include flow/grade/$(GRADE).mk
endif
# A derivative of the product (DERIVATIVE=c8, the eight-stage part) sets its
# own build folders and copy of the RTL the same way
DERIVATIVE ?=
ifneq ($(strip $(DERIVATIVE)),)
ifneq ($(strip $(GRADE)),)
$(error GRADE and DERIVATIVE name two different parts: set one)
endif
include flow/derivative/$(DERIVATIVE).mk
endif
include flow/lane/lane.mk
-include flow/top/top.mk
-include flow/eco/eco.mk
-include tools/sim.mk
include flow/common/checks.mk
include flow/common/unit.mk
include flow/common/trace.mk
ifneq ($(strip $(GRADE)),)
include flow/grade/grade.mk
endif
ifneq ($(strip $(DERIVATIVE)),)
include flow/derivative/derivative.mk
endif

.PHONY: help
help:
	@echo "lane:  lane-synth lane-floorplan lane-pdn lane-scan lane-global-place lane-place"
	@echo "       lane-check lane-floorplan-check lane-equivalence lane-early ci-lane"
	@echo "THREADS=$(THREADS) caps every tool run"

# Continuous integration: the function checks of both levels, the lane's flow
# through placement with its checks, the early constraint runs of both levels
# and the project's own quick checks.
# The base's bench runs on the base RTL and the base lane's mutants at 16
# stages. The revision-2 copy's bench runs as it is; its mutants and coverage
# are taken on the eight-stage derivative's copy, which holds revision 2 as
# well and makes live the logic that 16 stages leave dead (ci-c8). The
# 1.1875 GHz grade adds its early checks (ci-grade).
#
# 'make ci' runs the steps in three groups side by side
# (scripts/ci_groups.sh): a group's steps run in order at the group's thread
# count, 15 threads in all. Steps that share a build folder stand in one
# group: the derivative's copy (check-unit, ci-c8), the base lane's synthesis
# and placement (ci-lane, check-scan-lane, ci-grade) and the base top's
# synthesis (top-synth, top-early-synth); the function group writes only
# sign-off folders of its own and the revision-2 copy.
CI_GROUPS := c8 function lane
CI_GROUP_c8 := check-unit ci-c8
CI_THREADS_c8 := 7
CI_GROUP_function := model-test function-top function-eco function-lane check-xprop ci-lp
CI_THREADS_function := 4
CI_GROUP_lane := ci-lane check-scan-lane top-synth top-early-synth ci-grade
CI_THREADS_lane := 4
CI_STEPS := $(foreach g,$(CI_GROUPS),$(CI_GROUP_$(g)))
ifneq ($(words $(CI_STEPS)),$(words $(sort $(CI_STEPS))))
$(error a CI step stands in two groups: $(CI_STEPS))
endif

.PHONY: ci ci-serial model-test function-top function-eco function-lane top-early-synth
ci:
	@scripts/ci_groups.sh

# The same steps one after another, at THREADS each
ci-serial: $(CI_STEPS)

model-test:
	python3 -m pytest -q model

function-top:
	signoff run signoff/handsaw_dce.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_handsaw_dce

function-eco: eco-src
	signoff run signoff/$(ECO).toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_$(ECO)

function-lane:
	signoff run signoff/dce_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci_dce_lane

top-early-synth: $(TOP_BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early $< -j $(THREADS) --out $(TOP_BUILD)/early_synth

# Early checks of the 1.1875 GHz grade: its top synthesized under the 842 ps
# constraints, the 1.2 lane's netlist under the grade's lane constraints, and
# the grade's bench at 842 ps. The grade's own patch touches the bench only
# (eco/bench_period.1188.patch), so the grade's RTL is the revision-2 copy's.
.PHONY: ci-grade
ci-grade: lane-synth
	! grep -l '^+++ b/rtl/' $(wildcard eco/*.1188.patch) /dev/null
	$(MAKE) --no-print-directory GRADE=1188 grade-early grade-bench

# The eight-stage derivative: its bench, mutants and coverage on its copy,
# and the early checks of both levels' synthesized netlists
.PHONY: ci-c8
ci-c8:
	$(MAKE) --no-print-directory DERIVATIVE=c8 derivative-function derivative-early

# The low-power revision: its bench, its port traces against the revision-2
# RTL, its four-state check, and the early checks of both levels'
# synthesized netlists
.PHONY: ci-lp
ci-lp:
	$(MAKE) --no-print-directory DERIVATIVE=lp derivative-bench derivative-check-xprop derivative-early
	$(MAKE) --no-print-directory check-port-traces

.PHONY: print-ci-steps print-ci-groups
print-ci-steps:
	@echo $(CI_STEPS)

# One line a group: its name, its thread count and its steps
print-ci-groups:
	@$(foreach g,$(CI_GROUPS),echo "$(g) $(CI_THREADS_$(g)) $(CI_GROUP_$(g))";)

# Sign-off: the lane, the base top and the changed top from the checkout to
# GDS, the sign-off command on the lane and the changed top, then the
# project's own checks. Every step runs; the target fails if any did, and the
# failures are listed at the end. The base top is signed off alone by
# top-signoff-full (release 1.2).
SIGNOFF_STEPS := lane-final lane-views lane-signoff-full top-final eco-final eco-signoff-full \
  check-scan-final check-xprop check-xprop-eco check-flat-timing check-spares lane-floorplan-check \
  top-floorplan-check top-final-crossbar

.PHONY: signoff lane-signoff-full top-signoff-full eco-signoff-full
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "=== end $$(date -u +%H:%M:%S)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Scan shift on the routed netlists, after the clock tree, hold repair and
# port buffers: the lane's four chains, the changed top's four, and all twenty
# with the lane's routed netlist under each lane instance
.PHONY: check-scan-final
check-scan-final: lane-final eco-final
	$(MAKE) --no-print-directory check-scan SCAN_LANE_NETLIST=$(lane_final).v SCAN_TOP_NETLIST=$(eco_final).v

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures; SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

lane-signoff-full:
	signoff run signoff/dce_lane.toml --out build/signoff/dce_lane -j $(THREADS) $(SIGNOFF_FLAGS)

top-signoff-full:
	signoff run signoff/handsaw_dce.toml --out build/signoff/handsaw_dce -j $(THREADS) $(SIGNOFF_FLAGS)

eco-signoff-full: eco-src eco-synth
	signoff run signoff/$(ECO).toml --out build/signoff/$(ECO) -j $(THREADS) $(SIGNOFF_FLAGS)

# Hand-off views for chip integration, gathered in build/handoff: the lane's
# abstract, timing views and GDS, the lane's and the changed top's netlists,
# the assembled GDS of the changed top,
# the extracted parasitics of each level's sign-off run, the constraints and
# the port budgets. scripts/handoff.py refuses the lot if any view is missing
# or differs from what its level's sign-off run read, so a rebuilt layout
# needs its sign-off again before it can be handed off.
# A speed grade sets the folders, its levels' sign-off runs and its top's
# final layout (flow/grade/GRADE.mk).
HANDOFF ?= build/handoff
BUDGETS ?= build/budgets
HANDOFF_LANE_LEVEL ?= $(LANE)
HANDOFF_TOP_LEVEL  ?= $(ECO)
HANDOFF_TOP_FINAL  ?= $(eco_final)

handoff_sdc = $(if $(filter $(LANE),$(1)),$(LANE_SDC) $(LANE_SHIFT_SDC),$(TOP_SDC) $(TOP_SHIFT_SDC))
handoff_spef = $(foreach corner,SS TT FF,build/signoff/$(1)/parasitics/$(corner).spef:$(2).$(corner).spef)
handoff_views = \
  $(addprefix --view $(LANE)=,$(lane_views_dir)/$(LANE).lef $(foreach c,SS TT FF,$(lane_views_dir)/$(LANE)_$(c).lib) \
    $(lane_final).gds $(lane_final).v $(call handoff_spef,$(HANDOFF_LANE_LEVEL),$(LANE))) \
  $(addprefix --view $(TOP)=,$(HANDOFF_TOP_FINAL).gds $(HANDOFF_TOP_FINAL).v $(call handoff_spef,$(HANDOFF_TOP_LEVEL),$(TOP)))
budget_files := $(BUDGETS)/$(TOP).budgets.csv $(BUDGETS)/$(LANE).budgets.csv

$(budget_files) &: scripts/port_budgets.py $(call handoff_sdc,$(TOP)) $(call handoff_sdc,$(LANE)) \
  $(HANDOFF_TOP_FINAL).v $(lane_final).v
	python3 scripts/port_budgets.py --out $(BUDGETS) --top-design $(TOP) --lane-design $(LANE) \
	  --top-sdc $(call handoff_sdc,$(TOP)) --top-netlist $(HANDOFF_TOP_FINAL).v \
	  --lane-sdc $(call handoff_sdc,$(LANE)) --lane-netlist $(lane_final).v

.PHONY: handoff budgets
budgets: $(budget_files)

handoff: lane-final lane-views $(HANDOFF_TOP_FINAL).gds $(budget_files)
	rm -rf $(HANDOFF)
	python3 scripts/handoff.py --out $(HANDOFF) \
	  --signoff $(LANE)=build/signoff/$(HANDOFF_LANE_LEVEL) --layout $(LANE)=$(lane_final).def \
	  --signoff $(TOP)=build/signoff/$(HANDOFF_TOP_LEVEL) --layout $(TOP)=$(HANDOFF_TOP_FINAL).def \
	  $(handoff_views) \
	  $(foreach level,$(LANE) $(TOP),$(addprefix --constraint $(level)=,$(call handoff_sdc,$(level)))) \
	  $(foreach level,$(LANE) $(TOP),--generated $(level)=$(BUDGETS)/$(level).budgets.csv)
