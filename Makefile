# Handsaw-DCE build. Outputs go to build/; the tools behind each step are in tools/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/common/kit.mk
include flow/common/stages.mk
include flow/lane/lane.mk
-include flow/top/top.mk
-include tools/sim.mk
include flow/common/checks.mk

.PHONY: help
help:
	@echo "lane:  lane-synth lane-floorplan lane-pdn lane-scan lane-global-place lane-place"
	@echo "       lane-check lane-floorplan-check lane-equivalence lane-early ci-lane"
	@echo "THREADS=$(THREADS) caps every tool run"

# Continuous integration: the function checks of both levels, the lane's flow
# through placement with its checks, the early constraint runs of both levels
# and the project's own quick checks. .ci/run calls the steps one by one.
CI_STEPS := model-test function-top function-lane ci-lane top-synth top-early-synth check-xprop check-scan-lane

.PHONY: ci model-test function-top function-lane top-early-synth
ci: $(CI_STEPS)

model-test:
	python3 -m pytest -q model

function-top:
	signoff run signoff/handsaw_dce.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_handsaw_dce

function-lane:
	signoff run signoff/dce_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci_dce_lane

top-early-synth: $(TOP_BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early $< -j $(THREADS) --out $(TOP_BUILD)/early_synth

.PHONY: print-ci-steps
print-ci-steps:
	@echo $(CI_STEPS)

# Sign-off: both levels from the checkout to GDS, the sign-off command at each
# level, then the project's own checks. Every step runs; the target fails if
# any did, and the failures are listed at the end.
SIGNOFF_STEPS := lane-final lane-views lane-signoff-full top-final top-signoff-full \
  check-scan-final check-xprop check-flat-timing lane-floorplan-check top-floorplan-check top-final-crossbar

.PHONY: signoff lane-signoff-full top-signoff-full
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Scan shift on the routed netlists, after the clock tree, hold repair and
# port buffers: the lane's four chains, the top's four, and all twenty with the
# lane's routed netlist under each lane instance
.PHONY: check-scan-final
check-scan-final: lane-final top-final
	$(MAKE) --no-print-directory check-scan SCAN_LANE_NETLIST=$(lane_final).v SCAN_TOP_NETLIST=$(top_final).v

lane-signoff-full:
	signoff run signoff/dce_lane.toml --out build/signoff/dce_lane -j $(THREADS)

top-signoff-full:
	signoff run signoff/handsaw_dce.toml --out build/signoff/handsaw_dce -j $(THREADS)

# Hand-off views for chip integration, gathered in build/handoff: the lane's
# abstract, timing views and GDS, both levels' netlists, the assembled GDS,
# the extracted parasitics of each level's sign-off run and the constraints.
HANDOFF := build/handoff

.PHONY: handoff
handoff: lane-final lane-views top-final
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dce_lane $(HANDOFF)/handsaw_dce
	cp build/dce_lane/views/dce_lane.lef build/dce_lane/views/dce_lane_*.lib build/dce_lane/final/dce_lane.gds \
	  build/dce_lane/final/dce_lane.v constraints/dce_lane.*.sdc $(HANDOFF)/dce_lane/
	cp build/handsaw_dce/final/handsaw_dce.gds build/handsaw_dce/final/handsaw_dce.v \
	  constraints/handsaw_dce.*.sdc $(HANDOFF)/handsaw_dce/
	for level in dce_lane handsaw_dce; do \
	  for corner in SS TT FF; do \
	    spef=build/signoff/$$level/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "missing $$spef: run the level's sign-off first"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$$level/$$level.$$corner.spef; \
	  done; \
	done
	ls -l $(HANDOFF)/*
