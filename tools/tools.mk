# Tool commands and options for synthesis, place and route, simulation and equivalence.
# Nothing outside tools/ names the tools; the flow calls these macros.

THREADS     ?= 4
EQUIV_WALL_S ?= 1800

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# Synthesis: $(1) output folder, $(2) top, $(3) RTL, $(4) SDC, $(5) cell Liberty, $(6) macro Liberty,
# $(7) period in ps to synthesize at (empty for that of the SDC)
define run_synthesis
	rm -rf $(1)/stages $(1)/hints
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_RTL='$(3)' SYNTH_SDC=$(4) \
	  SYNTH_CELL_LIBS='$(5)' SYNTH_MACRO_LIBS='$(6)' \
	  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATE='$(CLOCK_GATE)' \
	  SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) SYNTH_PERIOD='$(strip $(7))' \
	  SYNTH_KEEP_CELLS='$(SYNTH_KEEP_CELLS)' \
	  THREADS=$(THREADS) SDC_INCLUDE_DIR=/opt/signoff \
	  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	! grep -E 'SDC-002|FLOW-042' $(1)/synth.log
endef

# Place and route stage: $(1) script, $(2) stage folder, $(3) settings for the script
define run_stage
	mkdir -p $(2)
	$(3) FLOW_THREADS=$(THREADS) STAGE_DIR=$(2) \
	  laypnr -exit -no_splash -threads $(THREADS) -log $(2)/log $(1) > /dev/null 2>&1 || { tail -20 $(2)/log; exit 1; }
endef

# Messages by which the router reports a constraint that matches nothing or does nothing
PNR_UNMATCHED := STA-036[0-9]|STA-047[0-9]
check_unmatched = ! grep -E '$(PNR_UNMATCHED)' $(1)

# Equivalence of a netlist with the RTL, scan held off and scan outputs left out.
# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
# $(1) work folder, $(2) top, $(3) RTL, $(4) netlist, $(5) hints, $(6) Liberty, $(7) ports to drop
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(2) $(addprefix --lib ,$(6)) $(addprefix --remove-port ,$(7)) -I rtl \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail $(1)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_ports.py $(4) $(1)/in/net.v $(7)
	cp -r $(5) $(1)/in/hints
	sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$(call yaml_list,$(6))|" \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/job.yaml.in > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h 'Verdict' $(1)/run.log
endef
