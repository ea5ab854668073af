# Unit testbenches of the CORDIC and the lane, at 16 and at 8 CORDIC stages

.PHONY: check-unit unit-c8-src unit-cordic-16 unit-cordic-8 unit-lane-16 unit-lane-8

UNIT_BUILD   := build/unit
UNIT_LANE_16 ?= rtl/lane
UNIT_LANE_8  ?= build/handsaw_dce_c8/src/rtl/lane
UNIT_MODELS  := models/fakeregfile_128x64.sv models/fakeram7_256x32.sv

unit_lane_rtl = $(1)/dce_lane_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

# $(1) run name, $(2) files, $(3) bench top, $(4) pass line, $(5) plusargs.
# The simulator takes plusargs from the file list.
define unit_run
	test -n '$(SIM_RTL)'
	rm -rf $(UNIT_BUILD)/$(1) && mkdir -p $(UNIT_BUILD)/$(1)
	printf '%s\n' $(abspath $(2)) $(5) > $(UNIT_BUILD)/$(1)/files.f
	$(call run_simulation,$(UNIT_BUILD)/$(1)/files.f,$(3),$(UNIT_BUILD)/$(1)/sim.log)
	grep -e '^$(4)' $(UNIT_BUILD)/$(1)/sim.log
endef

check-unit: unit-cordic-16 unit-cordic-8 unit-lane-16 unit-lane-8
	@echo 'UNIT PASS: CORDIC and lane at 16 and 8 stages'

# The eight-stage RTL is the c8 copy, made again only when its inputs change
unit-c8-src:
	$(MAKE) --no-print-directory DERIVATIVE=c8 derivative-src

# The CORDIC bench prints the depth it was built with, which also confirms
# the package that the lane runs of the same folder take
unit-cordic-16:
	$(call unit_run,cordic_16,$(UNIT_LANE_16)/dce_lane_pkg.sv $(UNIT_LANE_16)/dce_cordic.sv tests/unit/dce_cordic_tb.sv,dce_cordic_tb,PASS dce_cordic$$)
	grep '^CORDIC_STAGES 16:' $(UNIT_BUILD)/cordic_16/sim.log

unit-cordic-8: unit-c8-src
	$(call unit_run,cordic_8,$(UNIT_LANE_8)/dce_lane_pkg.sv $(UNIT_LANE_8)/dce_cordic.sv tests/unit/dce_cordic_tb.sv,dce_cordic_tb,PASS dce_cordic$$)
	grep '^CORDIC_STAGES 8:' $(UNIT_BUILD)/cordic_8/sim.log

# Each lane runs twice: with the top's six-cycle reads, and with ten-cycle
# reads that put two reads in flight
unit-lane-16:
	$(call unit_run,lane_16,$(call unit_lane_rtl,$(UNIT_LANE_16)) $(UNIT_MODELS) tests/unit/dce_lane_tb.sv,dce_lane_tb,PASS dce_lane: .* read latency 6$$)
	$(call unit_run,lane_16_slow,$(call unit_lane_rtl,$(UNIT_LANE_16)) $(UNIT_MODELS) tests/unit/dce_lane_tb.sv,dce_lane_tb,PASS dce_lane: .* read latency 10$$,+latency=10)

unit-lane-8: unit-c8-src
	$(call unit_run,lane_8,$(call unit_lane_rtl,$(UNIT_LANE_8)) $(UNIT_MODELS) tests/unit/dce_lane_tb.sv,dce_lane_tb,PASS dce_lane: .* read latency 6$$)
	$(call unit_run,lane_8_slow,$(call unit_lane_rtl,$(UNIT_LANE_8)) $(UNIT_MODELS) tests/unit/dce_lane_tb.sv,dce_lane_tb,PASS dce_lane: .* read latency 10$$,+latency=10)
