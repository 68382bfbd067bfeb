# ============================================================================
# Makefile    ULC implementation flow and project tests
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

# Threads
# Pinned so that runs repeat exactly.
NUM_CORES ?= 6

include flow/common/kit.mk
include flow/common/stamp.mk

export FLOW_HOME PLATFORM_DIR NUM_CORES
# Typical Liberty, for the hardened blocks' typical views only
LIBS_TT := $(call cell_libs,TT)

export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LIBS_WC LIBS_TT LIBS_BC DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LEVELS := ulc_part ulc_top
ulc_part_SHORT := part
ulc_top_SHORT  := top

TRK_MULTS ?= 3

ulc_part_DIR        ?= build/ulc_part
ulc_part_RTL        ?= $(sort $(wildcard rtl/common/*.v rtl/common/*.sv rtl/part/*.v rtl/part/*.sv))
ulc_part_PARAMS     := TRK_MULTS=$(TRK_MULTS)
ulc_part_BLACKBOXES :=
ulc_part_BLACKBOX_PARAMS :=
ulc_part_VIEW_STAGE := PLACE

# The top sees each partition as a hardened block, and lays it out from the
# partition's views.
ulc_top_DIR        ?= build/ulc_top
ulc_top_RTL        ?= $(sort $(wildcard rtl/common/*.v rtl/common/*.sv rtl/part/*.v rtl/part/*.sv \
                                        rtl/top/*.v rtl/top/*.sv))
ulc_top_PARAMS     :=
ulc_top_BLACKBOXES := ulc_part
ulc_top_BLACKBOX_PARAMS := TRK_MULTS

CLOCK_PERIOD_PS      := 1250
CLOCK_GATE_MIN_FLOPS := 4

-include $(wildcard flow/*/config.mk)

SYNTH_SCRIPTS := flow/synth/synth.tcl flow/common/kit.mk
OPEN_SCRIPTS  := flow/common/setup.tcl flow/common/kit.mk
LEVEL_SCRIPTS     = $(wildcard $(foreach step,floorplan pins pdn place,flow/$(1)/$(step).tcl) \
                             flow/$(1)/config.mk)
FLOORPLAN_SCRIPTS = $(OPEN_SCRIPTS) flow/common/floorplan.tcl flow/common/scan.tcl \
                    flow/common/checks.tcl $(LEVEL_SCRIPTS)
PLACE_SCRIPTS     = $(OPEN_SCRIPTS) flow/common/place.tcl flow/common/checks.tcl \
                    $(LEVEL_SCRIPTS)
VIEW_SCRIPTS      = $(OPEN_SCRIPTS) flow/common/views.tcl flow/common/checks.tcl

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# level_env LEVEL
level_env = DESIGN=$(1) LEVEL_DIR=$($(1)_DIR) LEVEL_FLOW=flow/$(1) \
            SDC_FUNC=flow/$(1).func.sdc $($(1)_ENV)

# layout_env LEVEL
# The layout stages of a level read its hardened blocks as macros, with the
# blocks' own views at SS and FF. Synthesis keeps them as black boxes.
block_views = $(foreach block,$($(1)_BLACKBOXES),$($(block)_DIR)/$(block)$(2))
layout_env  = $(call level_env,$(1)) $(if $($(1)_BLACKBOXES),\
              MACRO_LEFS="$(MACRO_LEFS) $(call block_views,$(1),.lef)" \
              LIBS_WC="$(LIBS_WC) $(call block_views,$(1),_ss.lib)" \
              LIBS_BC="$(LIBS_BC) $(call block_views,$(1),_ff.lib)")

# view_session LEVEL, CORNER
# One session a corner. The abstract is written once, with the SS view.
view_session = $(call level_env,$(1)) VIEW_CORNER=$(2) VIEW_DIR=$($(1)_DIR) \
    VIEW_DB=$($(1)_$($(1)_VIEW_STAGE)_DB) VIEW_SPEF=$($(1)_$($(1)_VIEW_STAGE)_SPEF) \
    VIEW_LEF=$(if $(filter ss,$(2)),$($(1)_DIR)/$(1).lef) \
    openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
    -log $($(1)_DIR)/logs/views_$(2).log flow/common/views.tcl > $($(1)_DIR)/logs/views_$(2).out 2>&1 \
    || { tail -n 5 $($(1)_DIR)/logs/views_$(2).out; exit 1; }

define level_rules

$(1)_SYNTH_HASH := $$(call content_hash,$$($(1)_RTL) $(SYNTH_SCRIPTS),\
    $$($(1)_RTL) $$($(1)_PARAMS) $$($(1)_BLACKBOXES) $$($(1)_BLACKBOX_PARAMS) $(VT_TAGS) $(CLOCK_GATE_MIN_FLOPS))
$(1)_SYNTH := $$(call stamp_of,$$($(1)_DIR),1_synth,$$($(1)_SYNTH_HASH))

$$($(1)_SYNTH): $$(call out_missing,$$($(1)_DIR)/1_synth.v) | $(LIBS_WC)
	@test -n "$$($(1)_RTL)" || { echo "$(1): no RTL files"; exit 1; }
	rm -rf $$($(1)_DIR)/stamps/1_synth.* && mkdir -p $$($(1)_DIR)/{stamps,logs,reports}
	$(call level_env,$(1)) RTL_FILES="$$($(1)_RTL)" TOP_PARAMS="$$($(1)_PARAMS)" \
	  BLACKBOXES="$$($(1)_BLACKBOXES)" BLACKBOX_PARAMS="$$($(1)_BLACKBOX_PARAMS)" \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
	  yosys -q -l $$($(1)_DIR)/logs/1_synth.log -c flow/synth/synth.tcl
	touch $$@

$(1)_BLOCK_VIEWS := $$(foreach block,$$($(1)_BLACKBOXES),$$($$(block)_VIEWS))
$(1)_BLOCK_HASHES := $$(foreach block,$$($(1)_BLACKBOXES),$$($$(block)_VIEWS_HASH))

$(1)_FLOORPLAN_HASH := $$(call content_hash,$$(call FLOORPLAN_SCRIPTS,$(1)) $(wildcard flow/$(1).*.sdc),\
    $$($(1)_SYNTH_HASH) $$($(1)_BLOCK_HASHES))
$(1)_FLOORPLAN := $$(call stamp_of,$$($(1)_DIR),2_floorplan,$$($(1)_FLOORPLAN_HASH))

$$($(1)_FLOORPLAN): $$(call out_missing,$$($(1)_DIR)/2_floorplan.odb) | $$($(1)_SYNTH) $$($(1)_BLOCK_VIEWS) $(LIBS_BC)
	@test -f flow/$(1)/config.mk || { echo "$(1): flow/$(1)/config.mk is missing"; exit 1; }
	rm -f $$($(1)_DIR)/stamps/2_floorplan.*
	$(call layout_env,$(1)) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $$($(1)_DIR)/logs/2_floorplan.log flow/common/floorplan.tcl > $$($(1)_DIR)/logs/2_floorplan.out 2>&1 \
	  || { tail -n 5 $$($(1)_DIR)/logs/2_floorplan.out; exit 1; }
	touch $$@

$(1)_PLACE_HASH := $$(call content_hash,$$(call PLACE_SCRIPTS,$(1)) $(wildcard flow/$(1).*.sdc),\
    $$($(1)_FLOORPLAN_HASH))
$(1)_PLACE := $$(call stamp_of,$$($(1)_DIR),3_place,$$($(1)_PLACE_HASH))

$(1)_PLACE_DB := $$($(1)_DIR)/3_place.odb

$$($(1)_PLACE): $$(call out_missing,$$($(1)_PLACE_DB)) | $$($(1)_FLOORPLAN)
	rm -f $$($(1)_DIR)/stamps/3_place.*
	$(call layout_env,$(1)) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $$($(1)_DIR)/logs/3_place.log $$(or $$($(1)_PLACE_SCRIPT),flow/common/place.tcl) \
	  > $$($(1)_DIR)/logs/3_place.out 2>&1 \
	  || { tail -n 5 $$($(1)_DIR)/logs/3_place.out; exit 1; }
	touch $$@

# Views of a hardened level, from the stage that VIEW_STAGE names
ifneq ($$($(1)_VIEW_STAGE),)
$(1)_VIEWS_HASH := $$(call content_hash,$(VIEW_SCRIPTS) flow/$(1).func.sdc,\
    $$($(1)_$$($(1)_VIEW_STAGE)_HASH) $$($(1)_VIEW_STAGE))
$(1)_VIEWS := $$(call stamp_of,$$($(1)_DIR),views,$$($(1)_VIEWS_HASH))
$(1)_VIEW_FILES := $$($(1)_DIR)/$(1).lef $$(foreach corner,ss tt ff,$$($(1)_DIR)/$(1)_$$(corner).lib)

$$($(1)_VIEWS): $$(call out_missing,$$($(1)_VIEW_FILES)) | $$($(1)_$$($(1)_VIEW_STAGE)) $(LIBS_WC) $(LIBS_TT) $(LIBS_BC)
	rm -f $$($(1)_DIR)/stamps/views.*
	$$(call view_session,$(1),ss)
	$$(call view_session,$(1),tt)
	$$(call view_session,$(1),ff)
	touch $$@

$($(1)_SHORT)-views: $$($(1)_VIEWS)
.PHONY: $($(1)_SHORT)-views
endif

$($(1)_SHORT)-synth: $$($(1)_SYNTH)
$($(1)_SHORT)-floorplan: $$($(1)_FLOORPLAN)
$($(1)_SHORT)-place: $$($(1)_PLACE)
.PHONY: $($(1)_SHORT)-synth $($(1)_SHORT)-floorplan $($(1)_SHORT)-place

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include flow/ulc_top/top.mk

# ----------------------------------------------------------------------------
# Whole flow
# ----------------------------------------------------------------------------

# Levels whose layout flow is set up
LAYOUT_LEVELS := $(filter $(LEVELS),$(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk)))

synth:     $(foreach level,$(LEVELS),$($(level)_SHORT)-synth)
floorplan: $(foreach level,$(LAYOUT_LEVELS),$($(level)_SHORT)-floorplan)
place:     $(foreach level,$(LAYOUT_LEVELS),$($(level)_SHORT)-place)
all:       synth place
.PHONY: all synth floorplan place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

test:
	python3 -m unittest model/test_model.py
	signoff run signoff/ulc_top.toml -j $(NUM_CORES) --only lock,design,bench,mutants

check-floorplan: part-place
	DESIGN=ulc_part LEVEL_FLOW=flow/ulc_part openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(ulc_part_DIR)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null \
	  || { tail -n 30 $(ulc_part_DIR)/logs/check_floorplan.log; exit 1; }
	tail -n 30 $(ulc_part_DIR)/logs/check_floorplan.log

early-part: part-place
	signoff run signoff/ulc_part.toml -j $(NUM_CORES) --early $(ulc_part_DIR)/3_place.odb \
	  --out $(SIGNOFF_OUT)/early_part

# The top is judged on its placed database when that is up to date with its
# netlist and the partition's views, and on its netlist otherwise. It is not
# placed for this, because the top's layout stages double the run time.
early-top: top-synth
	if [ -f $(ulc_top_PLACE) ]; then input=$(ulc_top_PLACE_DB); else input=$(ulc_top_DIR)/1_synth.v; fi; \
	echo "early-top: $$input"; \
	signoff run signoff/ulc_top.toml -j $(NUM_CORES) --early $$input --out $(SIGNOFF_OUT)/early_top

early: early-part early-top

ci-flow: part-place check-floorplan early-part

# Pictures of the placed levels, cells coloured by unit
part-image: part-place
	STAGE_DB=$(ulc_part_DIR)/3_place.odb DEF_FILE=$(ulc_part_DIR)/3_place.def \
	  openroad -exit -no_init -no_splash flow/common/write_def.tcl > /dev/null
	python3 flow/common/image.py $(ulc_part_DIR)/3_place.def $(ulc_part_DIR)/reports/3_place.png

top-image: top-place
	STAGE_DB=$(ulc_top_DIR)/3_place.odb DEF_FILE=$(ulc_top_DIR)/3_place.def \
	  openroad -exit -no_init -no_splash flow/common/write_def.tcl > /dev/null
	$(call layout_env,ulc_top) python3 flow/common/image.py $(ulc_top_DIR)/3_place.def \
	  $(ulc_top_DIR)/reports/3_place.png

.PHONY: test check-floorplan early early-part early-top ci-flow part-image top-image

clean:
	rm -rf $(foreach level,$(LEVELS),$($(level)_DIR)) $(KIT_DIR)
.PHONY: clean
