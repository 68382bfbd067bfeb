# ============================================================================
# handoff.mk    Views for chip integration from the final databases
# ============================================================================

HANDOFF      ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_RUN  ?= local

# Layout stages behind the views. Set empty, the rules take the level
# folders as they stand, without starting a stage.
HANDOFF_DEPS ?= gds final part-views top-views

# A checkout with tracked changes is marked -dirty. Git is asked once, on
# first use.
HANDOFF_COMMIT ?= $(eval HANDOFF_COMMIT := \
    $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo -dirty))$(HANDOFF_COMMIT)

HANDOFF_MODES := ulc_part.func ulc_part.shift ulc_top.func ulc_top.shift ulc_top.trkoff

handoff_stamp = HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_RUN=$(HANDOFF_RUN) scripts/handoff/stamp.sh
handoff_tcl   = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

# handoff_session NAME, COMMAND
handoff_session = $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(1).log; exit 1; }

# handoff_require FILES
handoff_require = for file in $(1); do \
    [ -s $$file ] || { echo "handoff: missing input $$file"; exit 1; }; done

# handoff_report NAME, ORIGIN
handoff_report = $(handoff_stamp) $(HANDOFF_WORK)/$(1).txt $(HANDOFF)/checks/$(1).txt $(2) && \
    grep -v '^\#' $(HANDOFF)/checks/$(1).txt

# ----------------------------------------------------------------------------
# Folder
# ----------------------------------------------------------------------------
# A hand-off is written whole, so that no view of an earlier one is left.

handoff-folder: $(HANDOFF_DEPS)
	@test -n "$(strip $(HANDOFF))" -a "$(strip $(HANDOFF))" != / || { echo "handoff: HANDOFF is empty"; exit 1; }
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no commit found"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc power pins bumps checks) $(HANDOFF_WORK)

# ----------------------------------------------------------------------------
# Layout, abstracts, timing views, netlists and parasitics
# ----------------------------------------------------------------------------

# The top's GDS is streamed with the partition's GDS merged into it.
handoff-gds: handoff-folder
	$(call handoff_require,$(ulc_part_DIR)/6_final.gds $(ulc_top_DIR)/6_final.gds $(ulc_top_DIR)/6_final.def)
	cp $(ulc_part_DIR)/6_final.gds $(HANDOFF)/gds/ulc_part.gds
	cp $(ulc_top_DIR)/6_final.gds $(HANDOFF)/gds/ulc_top.gds
	$(call handoff_session,gds_check,klayout -b -r scripts/handoff/gds_check.py \
	  -rd top=$(HANDOFF)/gds/ulc_top.gds -rd part=$(HANDOFF)/gds/ulc_part.gds \
	  -rd top_def=$(ulc_top_DIR)/6_final.def -rd report=$(HANDOFF_WORK)/gds.txt)
	$(call handoff_report,gds,$(ulc_top_DIR)/6_final.gds $(ulc_part_DIR)/6_final.gds)

handoff-lef: handoff-folder
	$(foreach level,ulc_part ulc_top,\
	  $(handoff_stamp) $($(level)_DIR)/$(level).lef $(HANDOFF)/lef/$(level).lef;)

handoff-lib: handoff-folder
	$(foreach level,ulc_part ulc_top,$(foreach corner,ss tt ff,\
	  $(handoff_stamp) $($(level)_DIR)/$(level)_$(corner).lib $(HANDOFF)/lib/$(level)_$(corner).lib;))

handoff-netlist: handoff-folder
	$(foreach level,ulc_part ulc_top,\
	  $(handoff_stamp) $($(level)_DIR)/6_final.v $(HANDOFF)/netlist/$(level).v;)

handoff-spef: handoff-folder
	$(foreach level,ulc_part ulc_top,\
	  $(handoff_stamp) $($(level)_DIR)/6_final.spef $(HANDOFF)/spef/$(level).spef;)

# ----------------------------------------------------------------------------
# Pin order and bump map of the top
# ----------------------------------------------------------------------------

handoff-pins: handoff-folder
	$(call handoff_session,pin_order,HANDOFF_DB=$(ulc_top_DIR)/6_final.odb \
	  HANDOFF_CSV=$(HANDOFF_WORK)/ulc_top_pins.csv HANDOFF_REPORT=$(HANDOFF_WORK)/pins.txt \
	  $(handoff_tcl) scripts/handoff/pin_order.tcl)
	$(handoff_stamp) $(HANDOFF_WORK)/ulc_top_pins.csv $(HANDOFF)/pins/ulc_top_pins.csv $(ulc_top_DIR)/6_final.odb
	$(call handoff_report,pins,$(ulc_top_DIR)/6_final.odb)

handoff-bumps: handoff-folder
	$(call handoff_session,bump_map,HANDOFF_DB=$(ulc_top_DIR)/6_final.odb \
	  HANDOFF_BUMP_SOURCES=flow/ulc_top/bumps.toml \
	  HANDOFF_CSV=$(HANDOFF_WORK)/ulc_top_bumps.csv HANDOFF_REPORT=$(HANDOFF_WORK)/bumps.txt \
	  $(handoff_tcl) scripts/handoff/bump_map.tcl)
	$(handoff_stamp) $(HANDOFF_WORK)/ulc_top_bumps.csv $(HANDOFF)/bumps/ulc_top_bumps.csv \
	  flow/ulc_top/bumps.tcl $(ulc_top_DIR)/6_final.odb
	$(call handoff_report,bumps,flow/ulc_top/bumps.toml $(ulc_top_DIR)/6_final.odb)

# The abstracts and timing views must list the same pins, and the top's
# abstract must hold the pin order.
handoff-views: handoff-lef handoff-lib handoff-pins
	$(call handoff_session,views_check,HANDOFF_LEFS="$(HANDOFF)/lef/ulc_part.lef $(HANDOFF)/lef/ulc_top.lef" \
	  HANDOFF_LIBS="$(foreach level,ulc_part ulc_top,$(foreach corner,ss tt ff,$(HANDOFF)/lib/$(level)_$(corner).lib))" \
	  HANDOFF_PINS=$(HANDOFF)/pins/ulc_top_pins.csv \
	  HANDOFF_REPORT=$(HANDOFF_WORK)/views.txt $(handoff_tcl) scripts/handoff/views_check.tcl)
	$(call handoff_report,views,lef lib pins/ulc_top_pins.csv)

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------

handoff-upf: handoff-folder
	$(handoff_stamp) flow/ulc.upf $(HANDOFF)/power/ulc.upf
	$(call handoff_session,upf_check,HANDOFF_DB=$(ulc_top_DIR)/6_final.odb HANDOFF_UPF=flow/ulc.upf \
	  HANDOFF_REPORT=$(HANDOFF_WORK)/upf.txt $(handoff_tcl) scripts/handoff/upf_check.tcl)
	$(call handoff_report,upf,flow/ulc.upf $(ulc_top_DIR)/6_final.odb)

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# Each mode's SDC is read on the final database with its parasitics at SS
# and written out whole, so that it needs none of the sign-off procedures.
# A fresh session reads it back on the hand-off netlist and must find the
# same worst slacks.

handoff_level = $(firstword $(subst ., ,$(1)))
handoff_mode  = $(word 2,$(subst ., ,$(1)))

# handoff_libs LEVEL, FOLDER-OF-BLOCK-VIEWS
handoff_libs = $(LIBS_WC) $(MACRO_LIBS) \
    $(foreach block,$($(1)_BLACKBOXES),$(or $(2),$($(block)_DIR))/$(block)_ss.lib)

$(addprefix handoff-sdc-,$(HANDOFF_MODES)): handoff-sdc-%: handoff-netlist handoff-spef handoff-lib | $(LIBS_WC)
	$(call handoff_session,sdc_write_$*,HANDOFF_DB=$($(call handoff_level,$*)_DIR)/6_final.odb \
	  HANDOFF_SPEF=$($(call handoff_level,$*)_DIR)/6_final.spef HANDOFF_SDC=flow/$*.sdc \
	  HANDOFF_LIBS="$(call handoff_libs,$(call handoff_level,$*))" \
	  HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$*.sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$*.slacks \
	  $(handoff_tcl) scripts/handoff/sdc_write.tcl)
	$(handoff_stamp) $(HANDOFF_WORK)/$*.sdc $(HANDOFF)/sdc/$*.sdc \
	  $($(call handoff_level,$*)_DIR)/6_final.odb $($(call handoff_level,$*)_DIR)/6_final.spef flow/$*.sdc
	$(call handoff_session,sdc_check_$*,HANDOFF_DESIGN=$(call handoff_level,$*) HANDOFF_MODE=$(call handoff_mode,$*) \
	  HANDOFF_NETLIST=$(HANDOFF)/netlist/$(call handoff_level,$*).v \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(call handoff_level,$*).spef \
	  HANDOFF_LIBS="$(call handoff_libs,$(call handoff_level,$*),$(HANDOFF)/lib)" \
	  HANDOFF_SDC_OUT=$(HANDOFF)/sdc/$*.sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$*.slacks \
	  HANDOFF_REPORT=$(HANDOFF_WORK)/sdc_$*.txt \
	  sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff/sdc_check.tcl)
	$(call handoff_report,sdc_$*,sdc/$*.sdc netlist/$(call handoff_level,$*).v spef/$(call handoff_level,$*).spef)

handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_MODES))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The manifest is written before the verdicts, so that a failed check still
# leaves a complete folder to inspect.

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-pins handoff-bumps \
         handoff-views handoff-upf handoff-sdc
	HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_RUN=$(HANDOFF_RUN) scripts/handoff/manifest.sh $(HANDOFF) \
	  gds/ulc_part.gds=$(ulc_part_DIR)/6_final.gds gds/ulc_top.gds=$(ulc_top_DIR)/6_final.gds
	scripts/handoff/verdicts.sh $(HANDOFF)

.PHONY: handoff handoff-folder handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-pins \
        handoff-bumps handoff-views handoff-upf handoff-sdc $(addprefix handoff-sdc-,$(HANDOFF_MODES))
