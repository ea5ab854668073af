# Netlist, RTL and timing checks that sign-off does not make

CHECKS_BUILD := build/checks
KIT_VERILOG  := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: check-scan-lane check-scan-top check-scan-chip check-scan check-xprop \
  check-flat-timing check-flat-timing-dry check-selftest

# Scan shift on the netlists that exist. The netlists are taken as found, so
# that a check never starts the flow that writes them.
SCAN_MARGIN       := 64
SCAN_LANE_NETLIST ?= $(LANE_BUILD)/place/5_place.v
SCAN_TOP_NETLIST  ?= $(TOP_BUILD)/place/5_place.v
LANE_MODELS := $(foreach m,$(LANE_MACROS),models/$(m).sv)
TOP_MODELS  := models/fakeram_256x128.sv
scan_shift = python3 scripts/scan_shift.py --cells $(KIT_VERILOG) --testbench tests/scan/scan_shift_tb.sv \
  --simulator '$(SIM_GATE)' --margin $(SCAN_MARGIN)

check-scan-lane: $(SCAN_LANE_NETLIST)
	$(scan_shift) --netlist $< --top $(LANE) $(addprefix --model ,$(LANE_MODELS)) \
	  --work $(CHECKS_BUILD)/scan/$(LANE) --report $(CHECKS_BUILD)/scan/$(LANE).rpt

# The top's own chains 0 to 3, with the lanes as empty boxes
check-scan-top: $(SCAN_TOP_NETLIST)
	$(scan_shift) --netlist $< --top $(TOP) --chains 0-3 $(addprefix --model ,$(TOP_MODELS)) \
	  --work $(CHECKS_BUILD)/scan/$(TOP) --report $(CHECKS_BUILD)/scan/$(TOP).rpt

# All 20 chains, the lane's netlist under each lane instance
check-scan-chip: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(scan_shift) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) --top $(TOP) \
	  $(addprefix --model ,$(TOP_MODELS) $(LANE_MODELS)) \
	  --work $(CHECKS_BUILD)/scan/chip --report $(CHECKS_BUILD)/scan/chip.rpt

check-scan: check-scan-lane check-scan-top check-scan-chip

# Four-state reset check of the RTL. The register-clock gate runs on the
# kit's own models of the cell and of the reset bypass, and the revision
# tie cells on theirs.
XPROP_BUILD := $(CHECKS_BUILD)/xprop
XPROP_RTL   := rtl/lane/dce_lane_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard models/*.sv))
XPROP_CELLS := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_*.v \
  $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_*.v)
XPROP_TB    := tests/xprop/handsaw_dce_xprop_tb.sv

# $(1) run folder, $(2) RTL files
define xprop_run
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(abspath $(2) $(XPROP_CELLS) $(XPROP_TB)) > $(1)/files.f
	$(call run_simulation,$(1)/files.f,handsaw_dce_xprop_tb,$(1)/sim.log)
	grep -x 'XPROP PASS' $(1)/sim.log
endef

check-xprop: $(XPROP_RTL) $(XPROP_TB)
	test -n '$(XPROP_CELLS)'
	$(call xprop_run,$(XPROP_BUILD),$(XPROP_RTL))

# The same on the patched copy of revision 2
.PHONY: check-xprop-eco
check-xprop-eco: eco-src $(XPROP_TB)
	test -n '$(XPROP_CELLS)'
	$(call xprop_run,$(XPROP_BUILD)_eco,$(addprefix $(ECO_SRC)/,$(filter rtl/%,$(XPROP_RTL))) $(filter-out rtl/%,$(XPROP_RTL)))

# Flat timing of both levels, setup at SS and hold at FF in each mode, one
# corner a session. The real run takes the routed netlists and each level's
# SPEF. The dry run takes the placed netlists with SPEF estimated from the
# placed DEFs and ideal clocks, until routed data exist.
# Each level's final netlist with the parasitics that its own sign-off run
# extracted, one corner a session
FLAT_LANE_NETLIST ?= $(LANE_BUILD)/final/$(LANE).v
FLAT_TOP_NETLIST  ?= $(eco_final).v
FLAT_LANE_PARASITICS ?= build/signoff/$(LANE)/parasitics
FLAT_TOP_PARASITICS  ?= build/signoff/$(ECO)/parasitics
FLAT_LANE_LEF     ?= $(TOP_LANE_LEF)
FLAT_SDC_func     ?= constraints/$(TOP).func.sdc
FLAT_SDC_shift    ?= constraints/$(TOP).shift.sdc
FLAT_MAX_UNANNOTATED_PCT := 2
FLAT_RUNS := func:setup:SS func:hold:FF shift:setup:SS shift:hold:FF
FLAT_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

corner_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS_SS)) $(TOP_BANK_LIB) $(LANE_MACRO_LIBS)
flat_common = LANE_INSTANCES='u_lane0 u_lane1 u_lane2 u_lane3' PHYSICAL_CELLS='$(FLAT_PHYSICAL_CELLS)'

# $(1) folder, $(2) data set (final or dry), $(3) run as mode:check:corner
flat_field = $(word $(1),$(subst :, ,$(2)))
define flat_session
	$(call run_timing,scripts/flat_timing.tcl,$(1)/$(call flat_field,1,$(3))_$(call flat_field,2,$(3)),$(flat_common) \
	  LIBS='$(call corner_libs,$(call flat_field,3,$(3)))' SDC=$(FLAT_SDC_$(call flat_field,1,$(3))) \
	  CHECK=$(call flat_field,2,$(3)) $(flat_$(2)))
endef

# $(1) folder: every session is judged, then the target fails if any did
define flat_verdict
	rm -f $(1)/summary.txt
	status=0; \
	for run in $(FLAT_RUNS); do \
	  IFS=: read mode check corner <<< "$$run"; \
	  python3 scripts/flat_timing.py --run $(1)/$${mode}_$${check} --name "$$mode $$check $$corner" \
	    --check $$check --max-unannotated-pct $(FLAT_MAX_UNANNOTATED_PCT) --summary $(1)/summary.txt > /dev/null || status=1; \
	  $(call check_unmatched,$(1)/$${mode}_$${check}/log) || status=1; \
	done; \
	cat $(1)/summary.txt; exit $$status
endef

FLAT_BUILD := $(CHECKS_BUILD)/flat_timing
flat_final_corner = LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_PARASITICS)/$(1).spef \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef PROPAGATED_CLOCKS=1
flat_final_SS = $(call flat_final_corner,SS)
flat_final_FF = $(call flat_final_corner,FF)
check-flat-timing:
	rm -rf $(FLAT_BUILD)/final
	$(call flat_session,$(FLAT_BUILD)/final,final_SS,func:setup:SS)
	$(call flat_session,$(FLAT_BUILD)/final,final_FF,func:hold:FF)
	$(call flat_session,$(FLAT_BUILD)/final,final_SS,shift:setup:SS)
	$(call flat_session,$(FLAT_BUILD)/final,final_FF,shift:hold:FF)
	$(call flat_verdict,$(FLAT_BUILD)/final)

# Mean clock arrival at the top's port registers, core and register clock,
# at SS, TT and FF, on the final netlists and their sign-off parasitics, as
# flat timing links them: the figures of the integration notes' Clocks
# tables. Each corner must report both clocks.
PORT_CLOCKS_BUILD := $(CHECKS_BUILD)/port_clocks
define port_clocks_session
	$(call run_timing,scripts/port_clocks.tcl,$(PORT_CLOCKS_BUILD)/$(1),$(flat_common) \
	  LIBS='$(call corner_libs,$(1))' SDC=$(FLAT_SDC_func) CORNER=$(1) $(call flat_final_corner,$(1)))

endef
.PHONY: port-clocks
port-clocks:
	rm -rf $(PORT_CLOCKS_BUILD)
	$(foreach corner,SS TT FF,$(call port_clocks_session,$(corner)))
	status=0; for corner in SS TT FF; do \
	  grep -q '^PORTCLOCKS done' $(PORT_CLOCKS_BUILD)/$$corner/log || { echo "port-clocks: $$corner did not finish"; status=1; }; \
	  for clock in clk_core clk_reg; do \
	    grep -q "^$$clock	$$corner	" $(PORT_CLOCKS_BUILD)/$$corner/port_clocks.txt || { echo "port-clocks: no $$clock at $$corner"; status=1; }; \
	  done; \
	done; \
	cat $(PORT_CLOCKS_BUILD)/*/port_clocks.txt | sort -u -r; exit $$status

# Placement estimates of each level stand in for extraction
FLAT_DRY := $(FLAT_BUILD)/dry
flat_dry = LANE_NETLIST=$(LANE_BUILD)/place/5_place.v LANE_SPEF=$(FLAT_DRY)/$(LANE).spef \
  TOP_NETLIST=$(TOP_BUILD)/place/5_place.v TOP_SPEF=$(FLAT_DRY)/$(TOP).spef PROPAGATED_CLOCKS=0
check-flat-timing-dry: $(LANE_BUILD)/place/5_place.def $(TOP_BUILD)/place/5_place.def
	rm -rf $(FLAT_DRY)
	$(call run_timing,scripts/flat_timing.tcl,$(FLAT_DRY)/estimate_lane,FLAT_STEP=estimate PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEFS='$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)' LIBS='$(CELL_LIBS_SS) $(LANE_MACRO_LIBS)' \
	  DEF=$(LANE_BUILD)/place/5_place.def SPEF_OUT=$(FLAT_DRY)/$(LANE).spef)
	$(call run_timing,scripts/flat_timing.tcl,$(FLAT_DRY)/estimate_top,FLAT_STEP=estimate PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEFS='$(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF) $(FLAT_LANE_LEF)' LIBS='$(CELL_LIBS_SS) $(TOP_BANK_LIB)' \
	  DEF=$(TOP_BUILD)/place/5_place.def SPEF_OUT=$(FLAT_DRY)/$(TOP).spef)
	$(call flat_session,$(FLAT_DRY),dry,func:setup:SS)
	$(call flat_session,$(FLAT_DRY),dry,func:hold:FF)
	$(call flat_session,$(FLAT_DRY),dry,shift:setup:SS)
	$(call flat_session,$(FLAT_DRY),dry,shift:hold:FF)
	$(call flat_verdict,$(FLAT_DRY))

# Every check once on a broken copy of its input, where it must fail
SELFTEST := $(CHECKS_BUILD)/selftest
check-selftest: $(SCAN_LANE_NETLIST) $(XPROP_RTL) $(LANE_BUILD)/place/5_place.def $(TOP_BUILD)/place/5_place.def
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
# Scan: one SI pin left floating, then one SE pin tied low
	awk '/\.SI\(/ && ++n == 3000 { sub(/\.SI\([^)]*\)/, ".SI(scan_cut)") } { print }' $< > $(SELFTEST)/lane_cut.v
	! $(scan_shift) --netlist $(SELFTEST)/lane_cut.v --top $(LANE) $(addprefix --model ,$(LANE_MODELS)) \
	  --work $(SELFTEST)/scan_cut --report $(SELFTEST)/scan_cut.rpt > /dev/null
	grep -x 'SCAN SHIFT FAIL' $(SELFTEST)/scan_cut.rpt
	awk '/\.SE\(/ && ++n == 4000 { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") } { print }' $< > $(SELFTEST)/lane_enable.v
	! $(scan_shift) --netlist $(SELFTEST)/lane_enable.v --top $(LANE) $(addprefix --model ,$(LANE_MODELS)) \
	  --work $(SELFTEST)/scan_enable --report $(SELFTEST)/scan_enable.rpt > /dev/null
	grep -x 'SCAN SHIFT FAIL' $(SELFTEST)/scan_enable.rpt
# Four-state: the AXI4-Lite write response valid left out of reset
	mkdir -p $(SELFTEST)/xprop
	sed '0,/s_axil_bvalid <= 1.b0;/{//d}' rtl/top/dce_axil_slave.sv > $(SELFTEST)/xprop/dce_axil_slave.sv
	! cmp -s rtl/top/dce_axil_slave.sv $(SELFTEST)/xprop/dce_axil_slave.sv
	printf '%s\n' $(abspath $(filter-out rtl/top/dce_axil_slave.sv,$(XPROP_RTL)) $(SELFTEST)/xprop/dce_axil_slave.sv \
	  $(XPROP_CELLS) $(XPROP_TB)) > $(SELFTEST)/xprop/files.f
	! $(SIM_RTL) -f $(SELFTEST)/xprop/files.f --top handsaw_dce_xprop_tb > $(SELFTEST)/xprop/sim.log 2>&1
	grep -m 3 'AXI4-Lite handshake or response unknown' $(SELFTEST)/xprop/sim.log
	! grep -x 'XPROP PASS' $(SELFTEST)/xprop/sim.log
# Flat timing: the lanes' SPEF cut to its first 200 nets, then a SPEF that is missing
	$(call run_timing,scripts/flat_timing.tcl,$(SELFTEST)/estimate_lane,FLAT_STEP=estimate PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEFS='$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)' LIBS='$(CELL_LIBS_SS) $(LANE_MACRO_LIBS)' \
	  DEF=$(LANE_BUILD)/place/5_place.def SPEF_OUT=$(SELFTEST)/$(LANE).spef)
	$(call run_timing,scripts/flat_timing.tcl,$(SELFTEST)/estimate_top,FLAT_STEP=estimate PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEFS='$(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF) $(FLAT_LANE_LEF)' LIBS='$(CELL_LIBS_SS) $(TOP_BANK_LIB)' \
	  DEF=$(TOP_BUILD)/place/5_place.def SPEF_OUT=$(SELFTEST)/$(TOP).spef)
	awk '/^\*D_NET/ && ++n > 200 { exit } { print }' $(SELFTEST)/$(LANE).spef > $(SELFTEST)/$(LANE)_partial.spef
	$(call run_timing,scripts/flat_timing.tcl,$(SELFTEST)/flat_partial_spef,$(flat_common) LIBS='$(call corner_libs,SS)' \
	  SDC=constraints/$(TOP).shift.sdc CHECK=setup PROPAGATED_CLOCKS=0 \
	  LANE_NETLIST=$(SCAN_LANE_NETLIST) LANE_SPEF=$(SELFTEST)/$(LANE)_partial.spef \
	  TOP_NETLIST=$(SCAN_TOP_NETLIST) TOP_SPEF=$(SELFTEST)/$(TOP).spef)
	! python3 scripts/flat_timing.py --run $(SELFTEST)/flat_partial_spef --name 'partial lane SPEF' --check setup
	$(call run_timing,scripts/flat_timing.tcl,$(SELFTEST)/flat_no_spef,$(flat_common) LIBS='$(call corner_libs,SS)' \
	  SDC=constraints/$(TOP).shift.sdc CHECK=setup PROPAGATED_CLOCKS=0 \
	  LANE_NETLIST=$(SCAN_LANE_NETLIST) LANE_SPEF=$(SELFTEST)/absent.spef \
	  TOP_NETLIST=$(SCAN_TOP_NETLIST) TOP_SPEF=$(SELFTEST)/$(TOP).spef)
	! python3 scripts/flat_timing.py --run $(SELFTEST)/flat_no_spef --name 'missing lane SPEF' --check setup
	@echo 'SELFTEST PASS: every check failed on its broken input'

# Spare cells of each level's final layout: share, distance from every
# standard cell to a cluster, spare flops by the register file, and every
# spare still where global placement put it
.PHONY: check-spares
SPARES_BUILD := $(CHECKS_BUILD)/spares
check-spares: $(lane_final).def $(top_final).def
	mkdir -p $(SPARES_BUILD)
	python3 scripts/spare_cells.py --def $(lane_final).def --name $(LANE) --max-distance 25 \
	  --start $(LANE_BUILD)/global_place/4_global_place.def --report $(SPARES_BUILD)/$(LANE).rpt > /dev/null
	python3 scripts/spare_cells.py --def $(top_final).def --name $(TOP) --max-distance 40 \
	  --near u_register_file. --near-clock clk=8 --near-clock '*=2' \
	  --start $(TOP_BUILD)/global_place/4_global_place.def --report $(SPARES_BUILD)/$(TOP).rpt > /dev/null
	grep -h 'SPARES\|max_distance\|spare_share' $(SPARES_BUILD)/$(LANE).rpt $(SPARES_BUILD)/$(TOP).rpt

