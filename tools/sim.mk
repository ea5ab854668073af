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
