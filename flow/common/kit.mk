# ASAP7 views at the slow corner (SS, 0.63 V, 100 C)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Liberty in the order synthesis reads it: RVT first, then LVT and SLVT, macros last
VT_ORDER     := RVT LVT SLVT
kit_libs      = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
CELL_LIBS_SS := $(foreach vt,$(VT_ORDER),$(call kit_libs,$(vt)))

# Typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C) views, for hold repair and the block's timing views
kit_corner_libs = $(subst _SS_,_$(2)_,$(call kit_libs,$(1)))
CELL_LIBS_TT := $(foreach vt,$(VT_ORDER),$(call kit_corner_libs,$(vt),TT))
CELL_LIBS_FF := $(foreach vt,$(VT_ORDER),$(call kit_corner_libs,$(vt),FF))

LANE_MACROS     := fakeregfile_128x64 fakeram7_256x32
LANE_MACRO_LIBS := $(foreach m,$(LANE_MACROS),$(LIB_DIR)/$(m).lib)
LANE_MACRO_LEFS := $(foreach m,$(LANE_MACROS),$(LEF_DIR)/$(m).lef)

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of every netlist. Small-drive cells follow the platform's list.
# Flops are held to DFFHQNx1..x3, whose scan twins SDFHx1..x3 keep the same QN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx1* ICGx2p67* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Inferred clock gate, passed to synthesis by name. Enables of fewer than 16 bits keep
# their multiplexer, so the tree builder sees fewer small gated branches.
CLOCK_GATE          := ICGx2_ASAP7_75t_R
CLOCK_GATE_MIN_BITS := 16

TAP_CELL   := TAPCELL_ASAP7_75t_R
PLACE_SITE := asap7sc7p5t

# Filler cells of each Vt, widest first, and the cell layouts for the GDS merge. The SRAMs
# have no layout and stay empty cells in the GDS.
FILL_CELLS    := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
CELL_GDS      := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY_CELLS := fake.*
