# ============================================================================
# top.mk    Top-level layout stages on the partition's views
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Partition views: the abstract and one Liberty view for each corner.
ULC_PART_VIEWS  ?= build/ulc_part
ULC_PART_LEF    := $(ULC_PART_VIEWS)/ulc_part.lef
ULC_PART_LIB_WC := $(ULC_PART_VIEWS)/ulc_part_ss.lib
ULC_PART_LIB_BC := $(ULC_PART_VIEWS)/ulc_part_ff.lib

# Signals route to M7. M8 and M9 carry only the supplies.
ulc_top_ENV := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PLACE_DENSITY=0.50 \
               SUPPLY_NETS='VDD VDD_TRK VSS'

# The layout stages see the partition as one more macro, with its own view
# at each corner.
top_layout_env = $(call level_env,ulc_top) \
    MACRO_LEFS="$(MACRO_LEFS) $(ULC_PART_LEF)" \
    LIBS_WC="$(LIBS_WC) $(ULC_PART_LIB_WC)" LIBS_BC="$(LIBS_BC) $(ULC_PART_LIB_BC)"

TOP_DIR              = $(ulc_top_DIR)
TOP_FLOORPLAN_SCRIPT ?= flow/common/floorplan.tcl
TOP_PLACE_SCRIPT     ?= flow/ulc_top/place.tcl
TOP_VIEWS            = $(ULC_PART_LEF) $(ULC_PART_LIB_WC) $(ULC_PART_LIB_BC)
TOP_SCRIPTS          = $(OPEN_SCRIPTS) flow/common/floorplan.tcl flow/common/scan.tcl flow/common/checks.tcl \
                       $(wildcard flow/ulc_top/*.tcl) flow/ulc_top.func.sdc flow/ulc_top.common.sdc \
                       flow/ulc_top.ports.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(TOP_VIEWS) $(TOP_SCRIPTS) | $(LIBS_WC) $(LIBS_BC)
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(top_layout_env) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(TOP_DIR)/logs/2_floorplan.log $(TOP_FLOORPLAN_SCRIPT) > /dev/null

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb
	$(top_layout_env) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(TOP_DIR)/logs/3_place.log $(TOP_PLACE_SCRIPT) > /dev/null

# Early static drop on the placed top, from the bump map
$(TOP_DIR)/reports/early_ir.txt: $(TOP_DIR)/3_place.odb flow/ulc_top/ir.tcl flow/ulc_top/bumps.tcl
	$(top_layout_env) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(TOP_DIR)/logs/early_ir.log flow/ulc_top/ir.tcl > /dev/null

# Power sources for the sign-off configuration, written with the drop run
flow/ulc_top/bumps.toml: $(TOP_DIR)/reports/early_ir.txt
	cp $(TOP_DIR)/reports/bump_sources.toml $@

top-layout-floorplan: $(TOP_DIR)/2_floorplan.odb
top-layout-place:     $(TOP_DIR)/3_place.odb
top-early-ir:         $(TOP_DIR)/reports/early_ir.txt
top-bumps:            flow/ulc_top/bumps.toml
.PHONY: top-layout-floorplan top-layout-place top-early-ir top-bumps
