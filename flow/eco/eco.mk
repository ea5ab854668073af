# Revision 2 of the top (handsaw_dce_eco1): the patches of eco/ applied to a
# copy of the RTL and bench, the copy's synthesis, and the change made by
# metal only on the routed top of the base

ECO       := $(TOP)_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC   := $(ECO_BUILD)/src
ECO_RTL_PATCH   := eco/weak_fit.rtl.patch
ECO_BENCH_PATCH := eco/weak_fit.tb.patch
ECO_LOGIC_PATCH := eco/weak_fit.eco.tcl
ECO_COPIED      := rtl tb designs
eco_copied_files = $(sort $(shell find $(ECO_COPIED) -type f))

.PHONY: eco-src eco-synth eco-final
eco-src: $(ECO_BUILD)/$(TOP).json
eco-synth: $(ECO_BUILD)/synth/$(TOP).v

# Patched copy and its design description
$(ECO_SRC)/inputs.sha: FORCE
	$(call hash_inputs,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(eco_copied_files),$(ECO_COPIED))
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_BENCH_PATCH)
	touch $@
$(ECO_BUILD)/$(TOP).json: $(ECO_SRC)/patched scripts/eco_design.py
	python3 scripts/eco_design.py --design $(ECO_SRC)/designs/$(TOP).json --copy $(ECO_SRC) --out $@

# Synthesis of the patched RTL, as the top's, for the equivalence proof of
# the changed layout
eco_synth_rtl := $(addprefix $(ECO_SRC)/,$(TOP_SYNTH_RTL))
$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call hash_inputs,$(eco_synth_rtl) $(TOP_SDC) $(TOP_LANE_LIB) tools/synth.tcl tools/tools.mk,$(CELL_LIBS_SS) $(TOP_MACRO_LIBS) $(TOP_DONT_USE) $(CLOCK_GATE) $(TOP_BLACKBOXES) $(TOP_REVISION_TIES))
$(ECO_BUILD)/synth/$(TOP).v: export SYNTH_BLACKBOXES = $(TOP_BLACKBOXES)
$(ECO_BUILD)/synth/$(TOP).v: DONT_USE := $(TOP_DONT_USE)
$(ECO_BUILD)/synth/$(TOP).v: SYNTH_KEEP_CELLS := $(TOP_REVISION_TIES)
$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.sha
	$(call run_synthesis,$(@D),$(TOP),$(eco_synth_rtl),$(TOP_SDC),$(CELL_LIBS_SS),$(TOP_MACRO_LIBS))
	python3 scripts/cell_counts.py $@ --macro fakeram_256x128 --macro dce_lane --out $(@D)/cell_counts.txt

# The change by metal only: the logic patch on the routed base top, its
# changed nets alone routed on M2 and M3 with every other net held, then the
# checks and timing of the changed top. The router's own wiring check stands
# in tools/hooks.
ECO_LAYERS      := M2-M3
ECO_CHECK_HOOKS := tools/hooks/wiring_check.tcl
eco_final := $(ECO_BUILD)/final/$(TOP)
eco_stage_settings := $(top_views) $(top_corner_views) SHIFT_SDC=$(TOP_SHIFT_SDC) \
  ECO_PATCH=$(ECO_LOGIC_PATCH) ECO_LAYERS=$(ECO_LAYERS) CHECK_HOOKS='$(ECO_CHECK_HOOKS)' \
  START_DEF=$(top_final).def

eco-final: $(eco_final).gds $(eco_final).png

$(ECO_BUILD)/final/inputs.sha: $(top_final).odb FORCE
	$(call hash_inputs,$(top_final).def $(ECO_LOGIC_PATCH) $(sort $(wildcard flow/eco/*.tcl)) scripts/eco_wiring.py \
	  $(ECO_CHECK_HOOKS) $(top_common) $(top_lane_files) $(TOP_SHIFT_SDC),$(eco_stage_settings))
$(eco_final).odb: $(ECO_BUILD)/final/inputs.sha
	$(call run_stage,flow/eco/metal_eco.tcl,$(@D),$(eco_stage_settings) STAGE_IN=$(top_final).odb)
	$(call check_unmatched,$(@D)/log)
	cat $(@D)/reports/eco_func.corners.rpt $(@D)/reports/eco_shift.corners.rpt
$(eco_final).def $(eco_final).v: $(eco_final).odb ;

# GDS of the changed top with the lane's layout, as the base top's
$(ECO_BUILD)/final/gds_inputs.sha: $(eco_final).def $(top_final).gds FORCE
	$(call hash_inputs,$< $(top_lane_gds) flow/common/gds_merge.py,$(CELL_GDS) $(GDS_EMPTY_CELLS))
$(eco_final).gds: $(ECO_BUILD)/final/gds_inputs.sha
	klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd def_file=$(eco_final).def -rd design=$(TOP) \
	  -rd lefs='$(top_lefs)' -rd gds='$(CELL_GDS) $(top_lane_gds)' \
	  -rd empty='$(GDS_EMPTY_CELLS)' -rd out=$@ -r flow/common/gds_merge.py > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

$(eco_final).png: $(eco_final).def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  DEF=$< WIDTH=$(TOP_PICTURE_WIDTH) PICTURE=$@ \
	  openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }
