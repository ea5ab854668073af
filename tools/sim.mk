# Simulator and timer commands of the project's own checks

# Gate-level runs take the kit's cell models without their specify blocks.
SIM_GATE = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS)
SIM_RTL  = poppy sim --timescale 1ns/1ps --threads $(THREADS)

# Four-state RTL run: $(1) file list, $(2) top, $(3) log. The simulator exits 1
# on $error or a failed assertion.
define run_simulation
	$(SIM_RTL) -f $(1) --top $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Timing session: $(1) script, $(2) run folder, $(3) settings for the script.
# Its exit status is left to the script that reads the log, so a run that
# stops early is still summarized.
define run_timing
	mkdir -p $(2)
	-$(3) FLOW_THREADS=$(THREADS) STAGE_DIR=$(2) \
	  laypnr -exit -no_splash -threads $(THREADS) -log $(2)/log $(1) > /dev/null 2>&1
endef

# Bench runs beside a port or duty monitor, of the RTL and of netlists alike:
# four states, specify blocks off, one seed, so that two designs run the
# same stimulus. The simulator keeps build and output threads of its own
# beside --threads (four busy at its peak with two), so it takes half of
# THREADS.
SIM_TRACE_THREADS = $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
SIM_TRACE = poppy sim -nospecify --timescale 1ns/1ps --seed 1 \
  --threads $(SIM_TRACE_THREADS) --build-threads $(SIM_TRACE_THREADS)

# One run from the project's root, for a shell loop: $(1) file list, $(2) tops,
# $(3) plusargs, $(4) log. Its status is the simulator's, which is 1 after
# $error.
run_bench_trace = $(SIM_TRACE) -f $(1) $(addprefix --top ,$(2)) $(3) > $(4) 2>&1
