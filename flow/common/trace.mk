# Port traces of every bench run, the revision-2 copy (release 1.3) against a
# candidate, and the SRAM access duty of the workload on the copy

# Read after the top's, the revision-2 copy's and the simulator's settings
ifeq ($(and $(TOP),$(LANE),$(ECO_SRC)),)
$(error flow/common/trace.mk needs TOP, LANE and ECO_SRC: include it after flow/eco/eco.mk)
endif
ifndef run_bench_trace
$(error flow/common/trace.mk needs run_bench_trace: include it after tools/sim.mk)
endif

.PHONY: trace-reference check-port-traces check-port-trace-script check-port-traces-selftest \
  trace-candidate-src macro-duty check-macro-duty-script
.NOTPARALLEL: trace-reference check-port-traces check-port-traces-selftest macro-duty

TRACE_BUILD := build/trace
DUTY_BUILD  := build/duty

TRACE_REFERENCE_SRC    = $(ECO_SRC)
TRACE_LP_SRC          := build/$(TOP)_lp/src
TRACE_CANDIDATE_SRC   ?= $(TRACE_LP_SRC)
TRACE_CANDIDATE_BUILD ?= $(TRACE_BUILD)/candidate

# A netlist candidate: a file list of its netlists and of the kit's cell
# models (trace-netlist-cells writes a list of the models), which stands in
# for the candidate's RTL. Its bench and runs still come from
# TRACE_CANDIDATE_SRC. Its scan chains drive scan_out from functional flops,
# and it starts from X and resolves the resets through gates, so scan_out is
# not compared and values unknown before the resets' first release are not
# judged.
TRACE_CANDIDATE_NETLISTS ?=
TRACE_NETLIST_COMPARE := --skip scan_out --reset-x
TRACE_COMPARE_FLAGS   ?= $(if $(TRACE_CANDIDATE_NETLISTS),$(TRACE_NETLIST_COMPARE))

TRACE_MONITOR := tests/trace/dce_port_trace.sv
DUTY_MONITOR  := tests/trace/dce_macro_duty.sv
TRACE_MODELS  := $(sort $(wildcard models/*.sv))
TRACE_CELLS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
trace_copy_files = $(sort $(shell find $(1)/rtl $(1)/tb $(1)/designs -type f))
trace_common = $(TRACE_MODELS) $(TRACE_CELLS) $(sort $(shell find tests/cases -type f)) \
  scripts/bench_runs.py scripts/trace_monitors.py tools/sim.mk flow/common/trace.mk
trace_netlist_files = $(if $(TRACE_CANDIDATE_NETLISTS),$(TRACE_CANDIDATE_NETLISTS) \
  $(shell grep -v '^[-+]' $(TRACE_CANDIDATE_NETLISTS)))

# The kit's cell models, for the RTL's own cells and a netlist candidate's
# file list. The kit has RVT models alone, so the LVT and SLVT cells are
# copies under their own names.
TRACE_CELL_LIST := $(TRACE_BUILD)/cells/cells.f
trace_empty_cells := $(PLATFORM_DIR)/verilog/stdcell/empty.v
.PHONY: trace-netlist-cells
trace-netlist-cells: $(TRACE_CELL_LIST)
$(TRACE_CELL_LIST): $(TRACE_CELLS) $(trace_empty_cells)
	mkdir -p $(@D)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^ > $(@D)/cells_$$vt.v; done
	printf '%s\n' $^ $(@D)/cells_L.v $(@D)/cells_SL.v > $@
$(TRACE_BUILD)/cells/cells_L.v $(TRACE_BUILD)/cells/cells_SL.v: $(TRACE_CELL_LIST) ;

# File list of a copy's bench with monitors beside it: $(1) folder, $(2) copy,
# $(3) list that stands in for the copy's RTL (empty for the RTL and the kit
# cells that it instantiates), $(4) monitors.
# The copy's top must have the ports that the committed monitor was written from.
define trace_files
	mkdir -p $(1)
	python3 scripts/trace_monitors.py --top-rtl $(2)/rtl/top/$(TOP).sv --name rtl/top/$(TOP).sv \
	  --port-trace $(1)/ports.sv > /dev/null
	cmp -s $(1)/ports.sv $(TRACE_MONITOR) || { echo "$(2): ports of $(TOP) differ from $(TRACE_MONITOR)"; exit 1; }
	python3 scripts/bench_runs.py --design $(2)/designs/$(TOP).json --copy $(2) \
	  --files $(1)/rtl.f --bench $(1)/bench.f --runs $(1)/runs.txt
	{ cat $(if $(3),$(3),$(1)/rtl.f $(TRACE_CELL_LIST)); printf '%s\n' $(TRACE_MODELS); \
	  cat $(1)/bench.f; printf '%s\n' $(4); } > $(1)/files.f
endef

# Every bench run with the port monitor: $(1) folder. A run passes when the
# simulator exits 0, the bench's last line is BENCH PASS and the trace is
# complete. status.txt gives each run's name, result, cycles and seconds.
define trace_runs
	rm -f $(1)/*.trace $(1)/*.log $(1)/status.txt
	@while read -r name plusargs; do \
	  start=$$(date +%s%N); \
	  $(call run_bench_trace,$(1)/files.f,handsaw_dce_tb dce_port_trace,+port_trace=$(1)/$$name.trace $$plusargs,$(1)/$$name.log); \
	  simulator=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	  cycles=$$(tail -n 1 $(1)/$$name.trace 2>/dev/null | sed -n 's/^# end //p'); \
	  result=pass; \
	  if [ $$simulator -ne 0 ] || [ -z "$$cycles" ] || ! tail -n 1 $(1)/$$name.log | grep -qx 'BENCH PASS'; then \
	    result=fail; \
	  fi; \
	  echo "$$name $$result $${cycles:-0} $$((seconds / 100)).$$(printf %02d $$((seconds % 100)))" >> $(1)/status.txt; \
	  printf '%-14s %-4s %8s cycles %6s s  %s\n' $$(tail -n 1 $(1)/status.txt) \
	    "$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(1)/$$name.log || tail -n 1 $(1)/$$name.log)"; \
	done < $(1)/runs.txt
	test -s $(1)/status.txt
endef

# Reference: the revision-2 copy, whose runs must all pass
$(TRACE_BUILD)/ref/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call hash_inputs,$(call trace_copy_files,$(TRACE_REFERENCE_SRC)) $(TRACE_MONITOR) $(trace_common),$(SIM_TRACE))
$(TRACE_BUILD)/ref/status.txt: $(TRACE_BUILD)/ref/inputs.sha $(TRACE_CELL_LIST)
	$(call trace_files,$(@D),$(TRACE_REFERENCE_SRC),,$(TRACE_MONITOR))
	$(call trace_runs,$(@D))
	! grep -w fail $@

trace-reference: $(TRACE_BUILD)/ref/status.txt
	@echo "trace-reference: $$(grep -c ' pass ' $<) runs passed, traces in $(<D)"

# Candidate: the low-power copy is made first where it is the candidate and
# its build exists
trace-candidate-src:
ifeq ($(TRACE_CANDIDATE_SRC),$(TRACE_LP_SRC))
	$(if $(wildcard flow/derivative/lp.mk),$(MAKE) --no-print-directory DERIVATIVE=lp derivative-src,\
	  @echo "no flow/derivative/lp.mk, so $(TRACE_CANDIDATE_SRC) is taken as it stands")
endif
	test -f $(TRACE_CANDIDATE_SRC)/designs/$(TOP).json

# A candidate's failed runs are kept for the comparison, and its input hash
# goes, so that the next call runs them again
$(TRACE_CANDIDATE_BUILD)/inputs.sha: trace-candidate-src FORCE
	$(call hash_inputs,$(call trace_copy_files,$(TRACE_CANDIDATE_SRC)) $(trace_netlist_files) $(TRACE_MONITOR) \
	  $(trace_common),$(TRACE_CANDIDATE_SRC) $(TRACE_CANDIDATE_NETLISTS) $(SIM_TRACE))
$(TRACE_CANDIDATE_BUILD)/status.txt: $(TRACE_CANDIDATE_BUILD)/inputs.sha $(TRACE_CELL_LIST)
	$(call trace_files,$(@D),$(TRACE_CANDIDATE_SRC),$(TRACE_CANDIDATE_NETLISTS),$(TRACE_MONITOR))
	$(call trace_runs,$(@D))
	! grep -qw fail $@ || rm $<

# The comparison script on the smallest reference trace: it must pass the
# trace against itself and fail on a copy with one bit inverted, on a copy
# without its end line, on an empty file and on a missing one
TRACE_SCRIPT_TEST := $(TRACE_BUILD)/script_test
check-port-trace-script: $(TRACE_BUILD)/ref/status.txt scripts/port_trace.py
	rm -rf $(TRACE_SCRIPT_TEST) && mkdir -p $(TRACE_SCRIPT_TEST)
	@set -e; trace=$$(ls -S $(TRACE_BUILD)/ref/*.trace | tail -n 1); test=$(TRACE_SCRIPT_TEST); \
	python3 scripts/port_trace.py $$trace $$trace > $$test/same.log; \
	python3 scripts/port_trace.py --flip 1000:fe_out:0 --out $$test/flipped.trace $$trace; \
	head -n -1 $$trace > $$test/cut.trace; \
	: > $$test/empty.trace; \
	for copy in flipped cut empty absent; do \
	  if python3 scripts/port_trace.py $$trace $$test/$$copy.trace > $$test/$$copy.log; then exit 1; fi; \
	  echo "$$copy: $$(tail -n 1 $$test/$$copy.log)"; \
	done; \
	grep -qx 'PORT TRACE DIFFER: 1 value in 1 of [0-9]* cycles, first at cycle 1000 (fe_out)' $$test/flipped.log; \
	grep -q '^PORT TRACE FAIL: .*no end line' $$test/cut.log; \
	grep -q '^PORT TRACE FAIL: .*empty' $$test/empty.log; \
	grep -q '^PORT TRACE FAIL: .*No such file' $$test/absent.log

# Each reference run against the candidate's run of the same plusargs, one
# line a run, as one shell command. It fails on different runs, a failed
# bench run on either side or any port value that differs.
# $(1) reference folder, $(2) candidate folder, $(3) flags of the comparison
define compare_traces
	status=0; rm -rf $(2)/compare && mkdir -p $(2)/compare; \
	if ! cmp -s $(1)/runs.txt $(2)/runs.txt; then \
	  echo "the candidate's bench runs differ from the reference's:"; diff $(1)/runs.txt $(2)/runs.txt; status=1; \
	fi; \
	while read -r name result cycles seconds; do \
	  theirs=$$(awk -v run=$$name '$$1 == run { print $$2 }' $(2)/status.txt); \
	  python3 scripts/port_trace.py $(3) $(1)/$$name.trace $(2)/$$name.trace > $(2)/compare/$$name.log 2>&1 || status=1; \
	  [ "$$result" = pass ] && [ "$$theirs" = pass ] || status=1; \
	  printf '%-14s bench %s / %s  %s\n' $$name $$result "$${theirs:-missing}" "$$(tail -n 1 $(2)/compare/$$name.log)"; \
	  grep '^cycle ' $(2)/compare/$$name.log | head -n 3 | sed 's/^/    /'; \
	done < $(1)/status.txt; \
	if [ $$status -ne 0 ]; then echo "check-port-traces: FAIL, logs in $(2)"; exit 1; fi; \
	echo "check-port-traces: every run passed and matched the reference"
endef

check-port-traces: $(TRACE_BUILD)/ref/status.txt check-port-trace-script $(TRACE_CANDIDATE_BUILD)/status.txt
	@echo "reference $(TRACE_REFERENCE_SRC), candidate $(TRACE_CANDIDATE_SRC)$(if $(TRACE_CANDIDATE_NETLISTS), with the netlists of $(TRACE_CANDIDATE_NETLISTS))$(if $(TRACE_COMPARE_FLAGS), (compared with $(TRACE_COMPARE_FLAGS)))"
	@$(call compare_traces,$(TRACE_BUILD)/ref,$(TRACE_CANDIDATE_BUILD),$(TRACE_COMPARE_FLAGS))

# A copy of the reference whose scan_out[0] rises in the 1,000th cycle alone,
# which the bench does not read: every run must pass the bench and fail the
# comparison by that one value
TRACE_SELFTEST := $(TRACE_BUILD)/selftest
check-port-traces-selftest: $(TRACE_BUILD)/ref/status.txt $(TRACE_CELL_LIST)
	rm -rf $(TRACE_SELFTEST) && mkdir -p $(TRACE_SELFTEST)/src
	cp -r $(addprefix $(TRACE_REFERENCE_SRC)/,rtl tb designs) $(TRACE_SELFTEST)/src/
	sed -i "s/^  assign scan_out\[3:0\] = 4'd0;/  logic [31:0] selftest_cycle = '0;\n  always_ff @(posedge clk) selftest_cycle <= selftest_cycle + 1;\n  assign scan_out[3:0] = {3'd0, selftest_cycle == 32'd1000};/" \
	  $(TRACE_SELFTEST)/src/rtl/top/$(TOP).sv
	! cmp -s $(TRACE_REFERENCE_SRC)/rtl/top/$(TOP).sv $(TRACE_SELFTEST)/src/rtl/top/$(TOP).sv
	$(call trace_files,$(TRACE_SELFTEST)/traces,$(TRACE_SELFTEST)/src,,$(TRACE_MONITOR))
	$(call trace_runs,$(TRACE_SELFTEST)/traces)
	! ( $(call compare_traces,$(TRACE_BUILD)/ref,$(TRACE_SELFTEST)/traces,) ) > $(TRACE_SELFTEST)/check.log 2>&1
	cat $(TRACE_SELFTEST)/check.log
	test $$(grep -cE 'bench pass / pass  PORT TRACE DIFFER: 1 value in 1 of [0-9]+ cycles, first at cycle 1000 \(scan_out\)$$' \
	  $(TRACE_SELFTEST)/check.log) -eq $$(wc -l < $(TRACE_BUILD)/ref/status.txt)
	@echo 'check-port-traces-selftest: every run of the changed copy failed the comparison by one value'

# SRAM access duty: the workload run of the revision-2 copy with the duty
# monitor, then each macro port's duty and the SRAM power it gives
DUTY_CLOCK_GHZ := 1.0625
DUTY_MACROS    := fakeram_256x128 fakeregfile_128x64 fakeram7_256x32
DUTY_LIBS      := $(foreach m,$(DUTY_MACROS),$(LIB_DIR)/$(m).lib)
DUTY_LIMITS    := signoff/$(TOP).limits.toml signoff/$(LANE).limits.toml
# Sign-off's SRAM power of release 1.3 at the workload (r19), free-running clocks
DUTY_SIGNOFF_MW := 291.3

$(DUTY_BUILD)/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call hash_inputs,$(call trace_copy_files,$(TRACE_REFERENCE_SRC)) $(DUTY_MONITOR) $(trace_common),$(SIM_TRACE))
$(DUTY_BUILD)/workload.counts: $(DUTY_BUILD)/inputs.sha $(TRACE_CELL_LIST)
	$(call trace_files,$(@D),$(TRACE_REFERENCE_SRC),,$(DUTY_MONITOR))
	python3 scripts/trace_monitors.py --top-rtl $(TRACE_REFERENCE_SRC)/rtl/top/$(TOP).sv --macro-duty $(@D)/duty.sv > /dev/null
	cmp $(@D)/duty.sv $(DUTY_MONITOR)
	grep -m 1 '^[0-9]*_workload ' $(@D)/runs.txt > $(@D)/workload.txt
	read -r name plusargs < $(@D)/workload.txt; \
	$(call run_bench_trace,$(@D)/files.f,handsaw_dce_tb dce_macro_duty,+macro_duty=$@ $$plusargs,$(@D)/workload.log) \
	  || { tail $(@D)/workload.log; exit 1; }
	tail -n 1 $(@D)/workload.log | grep -x 'BENCH PASS'
	tail -n 1 $@ | grep -x '# end'

duty_flags = $(foreach m,$(DUTY_MACROS),--lib $(m)=$(LIB_DIR)/$(m).lib) $(addprefix --limits ,$(DUTY_LIMITS)) \
  --clock-ghz $(DUTY_CLOCK_GHZ) --instances 48 --expected-mw $(DUTY_SIGNOFF_MW) --expected-source 'sign-off of 1.3, r19'
$(DUTY_BUILD)/macro_duty.txt: $(DUTY_BUILD)/workload.counts scripts/macro_duty.py $(DUTY_LIBS) $(DUTY_LIMITS)
	python3 scripts/macro_duty.py --counts $< $(duty_flags) --out $@ > /dev/null

# The duty script must refuse counts without their end line and counts with
# a line it can't read
DUTY_SCRIPT_TEST := $(DUTY_BUILD)/script_test
check-macro-duty-script: $(DUTY_BUILD)/workload.counts scripts/macro_duty.py
	rm -rf $(DUTY_SCRIPT_TEST) && mkdir -p $(DUTY_SCRIPT_TEST)
	head -n -1 $< > $(DUTY_SCRIPT_TEST)/cut.counts
	sed '0,/^count run /s/^count run \(.*\) 0$$/count run \1 unread/' $< > $(DUTY_SCRIPT_TEST)/unread.counts
	! cmp -s $< $(DUTY_SCRIPT_TEST)/unread.counts
	for counts in cut unread absent; do \
	  ! python3 scripts/macro_duty.py --counts $(DUTY_SCRIPT_TEST)/$$counts.counts $(duty_flags) \
	    --out $(DUTY_SCRIPT_TEST)/$$counts.txt 2> $(DUTY_SCRIPT_TEST)/$$counts.log || exit 1; \
	  grep '^macro_duty: ' $(DUTY_SCRIPT_TEST)/$$counts.log || exit 1; \
	done

macro-duty: $(DUTY_BUILD)/macro_duty.txt check-macro-duty-script
	@cat $<

# Enable duty of every clock gate of the low-power copy in the workload run:
# the share of cycles whose edge each gate passes
GATE_DUTY_BUILD := $(DUTY_BUILD)/gates
GATE_DUTY_PROBE := tests/trace/dce_gate_duty.sv
.PHONY: gate-duty
$(GATE_DUTY_BUILD)/inputs.sha: $(TRACE_LP_SRC)/patched FORCE
	$(call hash_inputs,$(call trace_copy_files,$(TRACE_LP_SRC)) $(GATE_DUTY_PROBE) $(trace_common),$(SIM_TRACE))
$(GATE_DUTY_BUILD)/workload.log: $(GATE_DUTY_BUILD)/inputs.sha $(TRACE_CELL_LIST)
	$(call trace_files,$(@D),$(TRACE_LP_SRC),,$(GATE_DUTY_PROBE))
	grep -m 1 '^[0-9]*_workload ' $(@D)/runs.txt > $(@D)/workload.txt
	read -r name plusargs < $(@D)/workload.txt; \
	$(call run_bench_trace,$(@D)/files.f,handsaw_dce_tb,$$plusargs,$@.new) || { tail $@.new; exit 1; }
	grep -B1 -m 1 'BENCH PASS' $@.new > /dev/null
	mv $@.new $@
$(GATE_DUTY_BUILD)/gate_duty.txt: $(GATE_DUTY_BUILD)/workload.log scripts/gate_duty.py
	python3 scripts/gate_duty.py --log $< --out $@ > /dev/null
gate-duty: $(GATE_DUTY_BUILD)/gate_duty.txt
	@cat $<

# The low-power revision's netlists as candidates, synthesized or final:
# the lane's under each lane instance and the top's, on the kit's cell models
.PHONY: check-port-traces-lp-synth check-port-traces-lp-final
check-port-traces-lp-synth check-port-traces-lp-final: check-port-traces-lp-%: $(TRACE_CELL_LIST)
	mkdir -p $(TRACE_BUILD)
	{ echo build/dce_lane_lp/$*/dce_lane.v; echo build/$(TOP)_lp/$*/$(TOP).v; cat $(TRACE_CELL_LIST); } > $(TRACE_BUILD)/lp_$*.f
	$(MAKE) --no-print-directory check-port-traces TRACE_CANDIDATE_NETLISTS=$(TRACE_BUILD)/lp_$*.f \
	  TRACE_CANDIDATE_BUILD=$(TRACE_BUILD)/lp_$*
