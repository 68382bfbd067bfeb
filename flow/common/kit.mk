# ============================================================================
# kit.mk    ASAP7 platform files, corners and libraries
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR     := $(PLATFORM_DIR)/lib/NLDM
KIT_DIR      := build/flow/kit

# Threshold flavours
# The first flavour gives the flops, clock gates and clock buffers.
VT_TAGS ?= L R SL

# Liberty by corner
# Setup is judged at SS (WC) and hold at FF (BC), as the flow's CORNERS.
cell_libs = $(foreach vt,$(VT_TAGS),\
    $(KIT_DIR)/lib/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib \
    $(KIT_DIR)/lib/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib \
    $(KIT_DIR)/lib/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib \
    $(KIT_DIR)/lib/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib \
    $(KIT_DIR)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

MACRO_NAMES := fakeram_256x128 fakeram7_128x64 fakeram7_256x32
MACRO_LIBS  := $(foreach m,$(MACRO_NAMES),$(NLDM_DIR)/$(m).lib)
MACRO_LEFS  := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

LIBS_WC := $(call cell_libs,SS)
LIBS_BC := $(call cell_libs,FF)
KIT_LIBS := $(LIBS_WC) $(LIBS_BC)

CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the swap to SDFH needs DFFHQN flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Liberty copies
# The run-time copies are unpacked once, outside the repository. In the clock
# gates' falling arc from CLK to GCLK, the condition "(ENA) + (!ENA * SE)"
# disables the default arc, so that OpenSTA passes no rising edge through a
# gate whose ENA or SE is held at 1, and leaves its registers without a clock
# arrival. The copies drop that condition, as sign-off's do. Before, the
# shift SDC's reference register for the port delays (at_mean_arrival) was
# chosen among the ungated registers only, 9 ps later than sign-off's, and the
# flow read +0.6 ps of shift hold at FF where sign-off read -8.6 ps (release
# run of 52a2cb1).
$(KIT_DIR)/lib/%.lib: | $(KIT_DIR)/lib
	if [ -f $(NLDM_DIR)/$*.lib.gz ]; then gunzip -c $(NLDM_DIR)/$*.lib.gz > $@.tmp; \
	else cp $(NLDM_DIR)/$*.lib $@.tmp; fi
	perl -0pi -e 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $@.tmp
	mv $@.tmp $@

$(KIT_DIR)/lib:
	mkdir -p $@

kit-libs: $(KIT_LIBS)
.PHONY: kit-libs
