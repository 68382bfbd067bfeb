# ============================================================================
# Makefile    ULC implementation flow and project tests
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

# Threads
# A layout stage's result depends on its thread count, so each level's count
# is pinned: these are the counts of the recorded runs (part-8 and top-9).
# NUM_CORES sets the parallelism of the checks and the hand-off only.
NUM_CORES ?= 6
ulc_part_THREADS := 8
ulc_top_THREADS  := 10

include flow/common/kit.mk
include flow/common/stamp.mk

export FLOW_HOME PLATFORM_DIR NUM_CORES
# Typical Liberty, for the hardened blocks' typical views only
LIBS_TT := $(call cell_libs,TT)

export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LIBS_WC LIBS_TT LIBS_BC DONT_USE_CELLS VT_TAGS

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
ulc_part_VIEW_STAGE := FINAL

# The top sees each partition as a hardened block, and lays it out from the
# partition's views.
ulc_top_DIR        ?= build/ulc_top
ulc_top_RTL        ?= $(sort $(wildcard rtl/common/*.v rtl/common/*.sv rtl/part/*.v rtl/part/*.sv \
                                        rtl/top/*.v rtl/top/*.sv))
ulc_top_PARAMS     :=
ulc_top_BLACKBOXES := ulc_part
ulc_top_BLACKBOX_PARAMS := TRK_MULTS
ulc_top_VIEW_STAGE := FINAL

CLOCK_PERIOD_PS      := 1250
CLOCK_GATE_MIN_FLOPS := 8

-include $(wildcard flow/*/config.mk)
# Settings of a level's ECO sessions alone (LEVEL_ECO_ENV), which follow the
# level's own on their command line. Only the ECO stage's hash counts them.
-include $(wildcard flow/*/eco.mk)
# Settings of a level's hold rounds (LEVEL_HOLD_ROUNDS, LEVEL_HOLD_ENV), which
# only the hold stage's hash counts.
-include $(wildcard flow/*/hold.mk)

SYNTH_SCRIPTS := flow/synth/synth.tcl flow/common/kit.mk
OPEN_SCRIPTS  := flow/common/setup.tcl flow/common/kit.mk
LEVEL_SCRIPTS     = $(wildcard $(foreach step,floorplan pins pdn place clock cts,flow/$(1)/$(step).tcl) \
                             flow/$(1)/config.mk) $($(1)_FLOW_SDC)
FLOORPLAN_SCRIPTS = $(OPEN_SCRIPTS) flow/common/floorplan.tcl flow/common/scan.tcl \
                    flow/common/checks.tcl $(LEVEL_SCRIPTS)
PLACE_SCRIPTS     = $(OPEN_SCRIPTS) flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/scan_enable.tcl \
                    flow/common/checks.tcl \
                    $(LEVEL_SCRIPTS)
VIEW_SCRIPTS      = $(OPEN_SCRIPTS) flow/common/views.tcl flow/common/checks.tcl

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# level_env LEVEL
level_env = DESIGN=$(1) LEVEL_DIR=$($(1)_DIR) LEVEL_FLOW=flow/$(1) \
            SDC_FUNC=flow/$(1).func.sdc NUM_CORES=$($(1)_THREADS) $($(1)_ENV)

# layout_env LEVEL
# The layout stages of a level read its hardened blocks as macros, with the
# blocks' own views at SS and FF. Synthesis keeps them as black boxes.
block_views = $(foreach block,$($(1)_BLACKBOXES),$($(block)_DIR)/$(block)$(2))
# A level may give its layout stages an SDC of their own (LEVEL_FLOW_SDC).
layout_env  = $(call level_env,$(1)) $(if $($(1)_FLOW_SDC),SDC_FUNC=$($(1)_FLOW_SDC)) \
              $(if $($(1)_BLACKBOXES),\
              MACRO_LEFS="$(MACRO_LEFS) $(call block_views,$(1),.lef)" \
              LIBS_WC="$(LIBS_WC) $(call block_views,$(1),_ss.lib)" \
              LIBS_TT="$(LIBS_TT) $(call block_views,$(1),_tt.lib)" \
              LIBS_BC="$(LIBS_BC) $(call block_views,$(1),_ff.lib)")

# view_session LEVEL, CORNER
# One session a corner. The abstract is written once, with the SS view. The
# views are written with the level's hardened blocks and its own functional
# SDC.
view_session = $(call layout_env,$(1)) SDC_FUNC=flow/$(1).func.sdc VIEW_CORNER=$(2) VIEW_DIR=$($(1)_DIR) \
    VIEW_DB=$($(1)_$($(1)_VIEW_STAGE)_DB) VIEW_SPEF=$($(1)_$($(1)_VIEW_STAGE)_SPEF) \
    VIEW_LEF=$(if $(filter ss,$(2)),$($(1)_DIR)/$(1).lef) \
    openroad -exit -no_init -no_splash -threads $($(1)_THREADS) \
    -log $($(1)_DIR)/logs/views_$(2).log flow/common/views.tcl > $($(1)_DIR)/logs/views_$(2).out 2>&1 \
    || { tail -n 5 $($(1)_DIR)/logs/views_$(2).out; exit 1; }

STAGE_SCRIPTS = $(OPEN_SCRIPTS) flow/common/checks.tcl $(LEVEL_SCRIPTS)

# run_stage LEVEL, STAGE, SCRIPT[, SETTINGS]
run_stage = rm -f $($(1)_DIR)/stamps/$(2).* && \
    $(call layout_env,$(1)) $(4) openroad -exit -no_init -no_splash -threads $($(1)_THREADS) \
    -log $($(1)_DIR)/logs/$(2).log $(3) > $($(1)_DIR)/logs/$(2).out 2>&1 \
    || { tail -n 5 $($(1)_DIR)/logs/$(2).out; exit 1; }

# hold_passes LEVEL, STAGE, PASSES, REPAIR, SPEF
# One session of flow/common/mode_hold.tcl for each pass SDC:CORNERS on the
# stage's database, where func stands for the level's flow SDC.
hold_passes = for pass in $(3); do \
    sdc=$${pass%%:*}; corners=$${pass\#*:}; \
    name=$$(basename $$sdc .sdc | cut -d. -f2)_$${corners//,/_}; \
    export MODE_DB=$($(1)_DIR)/$(2).odb MODE_SDC=$$sdc MODE_SPEF=$(5) MODE_REPAIR=$(4) MODE_REPORT=$(2) \
      FLOW_CORNERS=$$corners; \
    $(call run_stage,$(1),$(2)_$$name,flow/common/mode_hold.tcl); \
  done

# stream_gds LEVEL
GDS_TOOLS := $(FLOW_HOME)/util
stream_gds = mkdir -p $($(1)_DIR)/gds && cp $(TECH_LEF) $($(1)_DIR)/gds/tech.lef && \
    $(PYTHON_EXE) $(GDS_TOOLS)/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
      --output $($(1)_DIR)/gds/klayout.lyt --lef-files $($(1)_DIR)/gds/tech.lef $(CELL_LEFS) $(MACRO_LEFS) \
      $(call block_views,$(1),.lef) --reference-dir $($(1)_DIR) && \
    GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$($(1)_DIR)/6_final.def \
      -rd in_files="$(CELL_GDS) $(foreach block,$($(1)_BLACKBOXES),$($(block)_DIR)/6_final.gds)" -rd seal_file="" \
      -rd out_file=$($(1)_DIR)/6_final.gds -rd tech_file=$($(1)_DIR)/gds/klayout.lyt \
      -rd layer_map="" -r $(GDS_TOOLS)/def2stream.py > $($(1)_DIR)/logs/6_gds.log 2>&1 \
    || { tail -n 5 $($(1)_DIR)/logs/6_gds.log; exit 1; }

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
	$(call layout_env,$(1)) openroad -exit -no_init -no_splash -threads $($(1)_THREADS) \
	  -log $$($(1)_DIR)/logs/2_floorplan.log flow/common/floorplan.tcl > $$($(1)_DIR)/logs/2_floorplan.out 2>&1 \
	  || { tail -n 5 $$($(1)_DIR)/logs/2_floorplan.out; exit 1; }
	touch $$@

$(1)_PLACE_HASH := $$(call content_hash,$$(call PLACE_SCRIPTS,$(1)) $(wildcard flow/$(1).*.sdc),\
    $$($(1)_FLOORPLAN_HASH))
$(1)_PLACE := $$(call stamp_of,$$($(1)_DIR),3_place,$$($(1)_PLACE_HASH))

$(1)_PLACE_DB := $$($(1)_DIR)/3_place.odb

$$($(1)_PLACE): $$(call out_missing,$$($(1)_PLACE_DB)) | $$($(1)_FLOORPLAN)
	rm -f $$($(1)_DIR)/stamps/3_place.*
	$(call layout_env,$(1)) openroad -exit -no_init -no_splash -threads $($(1)_THREADS) \
	  -log $$($(1)_DIR)/logs/3_place.log $$(or $$($(1)_PLACE_SCRIPT),flow/common/place.tcl) \
	  > $$($(1)_DIR)/logs/3_place.out 2>&1 \
	  || { tail -n 5 $$($(1)_DIR)/logs/3_place.out; exit 1; }
	touch $$@

$(1)_PLACE_SPEF :=

# later_stage LEVEL, STAGE, SCRIPT, INPUT-STAGE, OUTPUTS
# Clock tree, global route, detailed route and the final database each start
# from the database of the stage before.
$(1)_CTS_HASH := $$(call content_hash,$$(call STAGE_SCRIPTS,$(1)) flow/common/cts.tcl flow/common/mode_hold.tcl $(wildcard flow/$(1).*.sdc),\
    $$($(1)_PLACE_HASH))
$(1)_CTS := $$(call stamp_of,$$($(1)_DIR),4_cts,$$($(1)_CTS_HASH))
$$($(1)_CTS): $$(call out_missing,$$($(1)_DIR)/4_cts.odb) | $$($(1)_PLACE)
	$$(call run_stage,$(1),4_cts,$$(or $$($(1)_CTS_SCRIPT),flow/common/cts.tcl))
	$$(call hold_passes,$(1),4_cts,$$($(1)_HOLD_PASSES),1,)
	touch $$@

# The repair and the global route that follows it run in two sessions.
$(1)_GRT_HASH := $$(call content_hash,$$(call STAGE_SCRIPTS,$(1)) flow/common/grt.tcl flow/common/grt_route.tcl \
    flow/common/mode_hold.tcl $(wildcard flow/$(1)/grt.tcl) $(wildcard flow/$(1).*.sdc),$$($(1)_CTS_HASH))
$(1)_GRT := $$(call stamp_of,$$($(1)_DIR),5_1_grt,$$($(1)_GRT_HASH))
$$($(1)_GRT): $$(call out_missing,$$($(1)_DIR)/5_1_grt.odb) | $$($(1)_CTS)
	$$(call run_stage,$(1),5_1_grt_repair,$$(or $$($(1)_GRT_SCRIPT),flow/common/grt.tcl))
	$$(call hold_passes,$(1),5_1_grt_repair,$$($(1)_GRT_HOLD_PASSES),1,)
	$$(call run_stage,$(1),5_1_grt,flow/common/grt_route.tcl)
	touch $$@

$(1)_DRT_HASH := $$(call content_hash,$$(call STAGE_SCRIPTS,$(1)) flow/common/drt.tcl,$$($(1)_GRT_HASH))
$(1)_DRT := $$(call stamp_of,$$($(1)_DIR),5_2_route,$$($(1)_DRT_HASH))
$$($(1)_DRT): $$(call out_missing,$$($(1)_DIR)/5_2_route.odb) | $$($(1)_GRT)
	$$(call run_stage,$(1),5_2_route,flow/common/drt.tcl)
	touch $$@

$(1)_ECO_HASH := $$(call content_hash,$$(call STAGE_SCRIPTS,$(1)) flow/common/extract.tcl flow/common/eco.tcl flow/common/eco_repair.tcl flow/common/eco_route.tcl \
    flow/common/port_skew.tcl $(wildcard flow/$(1)/eco.mk) \
    $(wildcard flow/$(1).*.sdc),\
    $$($(1)_DRT_HASH))
$(1)_ECO := $$(call stamp_of,$$($(1)_DIR),5_3_eco,$$($(1)_ECO_HASH))
# The functional ECO comes first, then one for each other mode or corner.
# Each reads parasitics extracted from the database that it starts from.
$$($(1)_ECO): $$(call out_missing,$$($(1)_DIR)/5_3_eco.odb) | $$($(1)_DRT)
	export EXTRACT_DB=$$($(1)_DIR)/5_2_route.odb EXTRACT_SPEF=$$($(1)_DIR)/5_3_route.spef; \
	$$(call run_stage,$(1),5_3_extract,flow/common/extract.tcl)
	cp $$($(1)_DIR)/5_2_route.odb $$($(1)_DIR)/5_3_eco.odb && rm -f $$($(1)_DIR)/5_3_eco.odb.repaired
	spef=$$($(1)_DIR)/5_3_route.spef; \
	for pass in $$($(1)_ECO_PASSES); do \
	  sdc=$$$${pass%%:*}; corners=$$$${pass#*:}; \
	  name=$$$$(basename $$$$sdc .sdc | cut -d. -f2)_$$$${corners//,/_}; \
	  if [ -f $$($(1)_DIR)/5_3_eco.odb.repaired ]; then \
	    spef=$$($(1)_DIR)/5_3_eco.spef; \
	    export EXTRACT_DB=$$($(1)_DIR)/5_3_eco.odb EXTRACT_SPEF=$$$$spef; \
	    $$(call run_stage,$(1),5_3_extract_$$$$name,flow/common/extract.tcl); \
	  fi; \
	  export ECO_DB_IN=$$($(1)_DIR)/5_3_eco.odb ECO_DB_OUT=$$($(1)_DIR)/5_3_eco.odb \
	    ECO_SDC=$$$$sdc ECO_SPEF=$$$$spef ECO_LOG=$$($(1)_DIR)/logs/5_3_eco_$$$$name.log FLOW_CORNERS=$$$$corners; \
	  $$(call run_stage,$(1),5_3_eco_$$$$name,flow/common/eco.tcl,$$($(1)_ECO_ENV)); \
	done
	cp $$($(1)_DIR)/5_3_eco.odb $$($(1)_DIR)/5_3_eco_passes.odb
	touch $$@

# Hold rounds (LEVEL_HOLD_ROUNDS, set in flow/LEVEL/hold.mk)
# The ECO's passes each repair their own mode, and the routing of a later
# pass moves the slacks of the modes before it; repair_timing can also leave
# an endpoint that it found. A level that sets LEVEL_HOLD_ROUNDS repeats
# the ECO's passes on the database of its ECO (kept as 5_3_eco_passes.odb),
# each in flow/common/eco_hold.tcl, until a whole round repairs nothing. Each
# pass reads parasitics extracted from the database that it starts from. A
# stage whose last round still repairs stops the flow. Its result goes to
# 5_4_hold.odb and, as the database that final.tcl starts from, to
# 5_3_eco.odb. A level without hold rounds goes from its ECO to final.tcl.
ifneq ($$($(1)_HOLD_ROUNDS),)
$(1)_HOLD_HASH := $$(call content_hash,$$(call STAGE_SCRIPTS,$(1)) flow/common/extract.tcl flow/common/eco.tcl \
    flow/common/eco_repair.tcl flow/common/eco_route.tcl flow/common/eco_hold.tcl $(wildcard flow/$(1)/eco.mk) \
    $(wildcard flow/$(1)/hold.mk) $(wildcard flow/$(1).*.sdc),\
    $$($(1)_ECO_HASH))
$(1)_HOLD := $$(call stamp_of,$$($(1)_DIR),5_4_hold,$$($(1)_HOLD_HASH))
$$($(1)_HOLD): $$(call out_missing,$$($(1)_DIR)/5_4_hold.odb) | $$($(1)_ECO)
	rm -f $$($(1)_DIR)/stamps/5_4_hold.*
	@# An ECO stage that ran before the ECO recipe kept its passes' database
	@# has left it only as 5_3_eco.odb, which then no hold round has written.
	if [ ! -f $$($(1)_DIR)/5_3_eco_passes.odb ]; then \
	  if [ -f $$($(1)_DIR)/5_4_hold.odb ]; then \
	    echo "$(1): 5_3_eco_passes.odb is missing and 5_3_eco.odb holds a hold round's result"; exit 1; \
	  fi; \
	  cp $$($(1)_DIR)/5_3_eco.odb $$($(1)_DIR)/5_3_eco_passes.odb; \
	fi
	rm -f $$($(1)_DIR)/5_4_hold.odb
	cp $$($(1)_DIR)/5_3_eco_passes.odb $$($(1)_DIR)/5_4_hold_work.odb
	rm -f $$($(1)_DIR)/5_4_hold_work.odb.repaired
	spef=$$($(1)_DIR)/5_4_hold.spef; db=$$($(1)_DIR)/5_4_hold_work.odb; \
	export EXTRACT_DB=$$$$db EXTRACT_SPEF=$$$$spef; \
	$$(call run_stage,$(1),5_4_extract,flow/common/extract.tcl); \
	for round in $$$$(seq 1 $$($(1)_HOLD_ROUNDS)); do \
	  repaired=0; \
	  for pass in $$($(1)_ECO_PASSES); do \
	    sdc=$$$${pass%%:*}; corners=$$$${pass#*:}; \
	    name=r$$$${round}_$$$$(basename $$$$sdc .sdc | cut -d. -f2)_$$$${corners//,/_}; \
	    export ECO_DB_IN=$$$$db ECO_DB_OUT=$$$$db ECO_SDC=$$$$sdc ECO_SPEF=$$$$spef \
	      ECO_LOG=$$($(1)_DIR)/logs/5_4_hold_$$$$name.log FLOW_CORNERS=$$$$corners; \
	    $$(call run_stage,$(1),5_4_hold_$$$$name,flow/common/eco_hold.tcl,$$($(1)_ECO_ENV) $$($(1)_HOLD_ENV)); \
	    if [ -f $$$$db.repaired ]; then \
	      repaired=1; \
	      export EXTRACT_DB=$$$$db; \
	      $$(call run_stage,$(1),5_4_extract_$$$$name,flow/common/extract.tcl); \
	    fi; \
	  done; \
	  echo "$(1): hold round $$$$round, repaired: $$$$repaired"; \
	  [ $$$$repaired = 0 ] && break; \
	done; \
	if [ $$$$repaired != 0 ]; then \
	  echo "$(1): the last of $$($(1)_HOLD_ROUNDS) hold rounds still repaired a miss"; exit 1; \
	fi
	mv $$($(1)_DIR)/5_4_hold_work.odb $$($(1)_DIR)/5_4_hold.odb
	cp $$($(1)_DIR)/5_4_hold.odb $$($(1)_DIR)/5_3_eco.odb
	touch $$@
$($(1)_SHORT)-hold: $$($(1)_HOLD)
.PHONY: $($(1)_SHORT)-hold
endif
$(1)_FINAL_FROM := $$(if $$($(1)_HOLD_ROUNDS),HOLD,ECO)

$(1)_FINAL_HASH := $$(call content_hash,$$(call STAGE_SCRIPTS,$(1)) flow/common/final.tcl flow/common/scan_stitch.tcl \
    flow/common/mode_hold.tcl $(wildcard flow/$(1).*.sdc),\
    $$($(1)_$$($(1)_FINAL_FROM)_HASH))
$(1)_FINAL := $$(call stamp_of,$$($(1)_DIR),6_final,$$($(1)_FINAL_HASH))
$(1)_FINAL_DB := $$($(1)_DIR)/6_final.odb
$(1)_FINAL_SPEF := $$($(1)_DIR)/6_final.spef
$$($(1)_FINAL): $$(call out_missing,$$(addprefix $$($(1)_DIR)/6_final.,odb def v spef)) | $$($(1)_$$($(1)_FINAL_FROM))
	$$(call run_stage,$(1),6_final,flow/common/final.tcl)
	$$(call hold_passes,$(1),6_final,$$($(1)_HOLD_PASSES),0,$$($(1)_DIR)/6_final.spef)
	touch $$@

# GDS, streamed by KLayout from the final DEF with the cells' and the blocks'
# layouts. The SRAMs have no layout in the kit. No GDS is streamed from a
# final database that misses hold in one of the final stage's hold passes
# (scripts/check_final_hold.py).
$(1)_GDS_HASH := $$(call content_hash,flow/common/kit.mk,$$($(1)_FINAL_HASH) $$($(1)_BLOCK_HASHES))
$(1)_GDS := $$(call stamp_of,$$($(1)_DIR),6_gds,$$($(1)_GDS_HASH))
$$($(1)_GDS): $$(call out_missing,$$($(1)_DIR)/6_final.gds) | $$($(1)_FINAL) $$(foreach block,$$($(1)_BLACKBOXES),$$($$(block)_GDS))
	rm -f $$($(1)_DIR)/stamps/6_gds.*
	python3 scripts/check_final_hold.py $$($(1)_DIR) $$($(1)_HOLD_PASSES)
	$$(call stream_gds,$(1))
	touch $$@

$($(1)_SHORT)-cts: $$($(1)_CTS)
$($(1)_SHORT)-grt: $$($(1)_GRT)
$($(1)_SHORT)-route: $$($(1)_DRT)
$($(1)_SHORT)-eco: $$($(1)_ECO)
$($(1)_SHORT)-final: $$($(1)_FINAL)
$($(1)_SHORT)-gds: $$($(1)_GDS)
.PHONY: $($(1)_SHORT)-cts $($(1)_SHORT)-grt $($(1)_SHORT)-route $($(1)_SHORT)-eco $($(1)_SHORT)-final $($(1)_SHORT)-gds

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
cts:       $(foreach level,$(LAYOUT_LEVELS),$($(level)_SHORT)-cts)
route:     $(foreach level,$(LAYOUT_LEVELS),$($(level)_SHORT)-route)
final:     $(foreach level,$(LAYOUT_LEVELS),$($(level)_SHORT)-final)
gds:       $(foreach level,$(LAYOUT_LEVELS),$($(level)_SHORT)-gds)
all:       synth gds
.PHONY: all synth floorplan place cts route final gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

test:
	python3 -m unittest model/test_model.py
	signoff run signoff/ulc_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants
	signoff run signoff/ulc_part.toml -j $(NUM_CORES) --only coverage --out $(SIGNOFF_OUT)/test_part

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

# Pictures of the routed levels, with the signal wires by layer
part-route-image: part-final
	$(call layout_env,ulc_part) python3 flow/common/image.py $(ulc_part_DIR)/6_final.def \
	  $(ulc_part_DIR)/reports/6_final.png wires

top-route-image: top-final
	$(call layout_env,ulc_top) python3 flow/common/image.py $(ulc_top_DIR)/6_final.def \
	  $(ulc_top_DIR)/reports/6_final.png wires

.PHONY: test check-floorplan early early-part early-top ci-flow part-image top-image \
        part-route-image top-route-image

# ----------------------------------------------------------------------------
# Own measurements and checks
# ----------------------------------------------------------------------------
# Targets that the sign-off command does not measure, each judged by its own
# script on the final databases and netlists.

MEASURE_DIR := build/measure

# The burst case reaches the longest weight latency, the workload gives the
# DMRS update time. The gaps run, which ends with the sweep case, is judged on
# the sweep time alone. Every case runs at each accepted TRK_MULTS, with one
# build of the bench for each value, and all values are measured before a miss
# of any fails the target.
MEASURE_CASES       := workload burst
MEASURE_SWEEP_CASES := gaps
MEASURE_MULTS       := 3 4 5 6

measure-latency:
	status=0; \
	for mults in $(MEASURE_MULTS); do \
	  TRK_MULTS=$$mults MEASURE_TEST="$(MEASURE_CASES)" MEASURE_SWEEP_TEST="$(MEASURE_SWEEP_CASES)" \
	    MEASURE_DIR=$(MEASURE_DIR)/latency scripts/measure_latency.sh || status=1; \
	done; \
	exit $$status

# Both levels are measured before a miss of either fails the target.
measure-layout: part-final top-final
	mkdir -p $(MEASURE_DIR)
	status=0; \
	DESIGN=ulc_part STAGE_DB=$(ulc_part_DIR)/6_final.odb REPORT=$(MEASURE_DIR)/ulc_part_layout.txt \
	  openroad -exit -no_init -no_splash -threads 2 scripts/measure_layout.tcl || status=1; \
	DESIGN=ulc_top STAGE_DB=$(ulc_top_DIR)/6_final.odb PART_DB=$(ulc_part_DIR)/6_final.odb \
	  REPORT=$(MEASURE_DIR)/ulc_top_layout.txt \
	  openroad -exit -no_init -no_splash -threads 2 scripts/measure_layout.tcl || status=1; \
	exit $$status

measure: measure-latency measure-layout
.PHONY: measure measure-latency measure-layout

# Four-state netlist simulations and memory BIST on the final netlists
GATE_DIR   := build/gate
GATE_TESTS := power_cycle reset_x bist

$(addprefix gate-,$(GATE_TESTS)): gate-%: part-final top-final
	scripts/gate_sim.sh $* $(ulc_top_DIR)/6_final.v $(ulc_part_DIR)/6_final.v $(GATE_DIR)/$*

gate: $(addprefix gate-,$(GATE_TESTS))
.PHONY: gate $(addprefix gate-,$(GATE_TESTS))

# Each check seen to fail: a clamp removed, the control reset's synchronizer
# tied off, a stuck bit in one SRAM model of a partition and one of the top,
# and a partition chain that leaves without its AND with scan_en
gate-faults: part-final top-final
	tests/faults/netlist_faults.sh clamp $(ulc_top_DIR)/6_final.v $(GATE_DIR)/faults/top_clamp.v
	tests/faults/netlist_faults.sh ctrl_reset $(ulc_top_DIR)/6_final.v $(GATE_DIR)/faults/top_ctrl_reset.v
	tests/faults/netlist_faults.sh sram $(GATE_DIR)/faults/models
	! scripts/gate_sim.sh power_cycle $(GATE_DIR)/faults/top_clamp.v $(ulc_part_DIR)/6_final.v $(GATE_DIR)/faults/power_cycle
	grep -q '^GATE FAIL power_cycle' $(GATE_DIR)/faults/power_cycle/power_cycle.log
	! scripts/gate_sim.sh reset_x $(GATE_DIR)/faults/top_ctrl_reset.v $(ulc_part_DIR)/6_final.v $(GATE_DIR)/faults/reset_x
	grep -q '^GATE FAIL reset_x' $(GATE_DIR)/faults/reset_x/reset_x.log
	! scripts/gate_sim.sh --models $(GATE_DIR)/faults/models bist $(ulc_top_DIR)/6_final.v $(ulc_part_DIR)/6_final.v $(GATE_DIR)/faults/bist
	grep -q '^GATE FAIL bist: BIST_STATUS 0x04020002' $(GATE_DIR)/faults/bist/bist.log
	tests/faults/netlist_faults.sh scan_gate $(ulc_part_DIR)/6_final.v $(GATE_DIR)/faults/part_scan_gate.v
	! scripts/gate_sim.sh power_cycle $(ulc_top_DIR)/6_final.v $(GATE_DIR)/faults/part_scan_gate.v $(GATE_DIR)/faults/scan_gate
	grep -q '^GATE FAIL power_cycle: scan_out' $(GATE_DIR)/faults/scan_gate/power_cycle.log
.PHONY: gate-faults

# Scan shift through every chain of the final netlists
scan-shift: part-final top-final
	scripts/scan_shift.sh part
	scripts/scan_shift.sh top
.PHONY: scan-shift

# Flat timing of both levels with their own parasitics
flat-sta: part-final top-final
	scripts/flat_sta.sh
.PHONY: flat-sta

own-checks: measure gate gate-faults scan-shift flat-sta
.PHONY: own-checks

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The partition is judged whole before the top, whose check 'levels' reads
# the partition's run.

# SIGNOFF_ARGS=--record renews runs/signoff.csv with the run's figures.
SIGNOFF_ARGS ?=

signoff-part: part-gds part-views
	signoff run signoff/ulc_part.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff-top: signoff-part top-gds
	signoff run signoff/ulc_top.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff: signoff-top own-checks
.PHONY: signoff signoff-part signoff-top

clean:
	rm -rf $(foreach level,$(LEVELS),$($(level)_DIR)) $(KIT_DIR)
.PHONY: clean
