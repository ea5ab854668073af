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
