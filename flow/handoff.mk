# ============================================================================
# handoff.mk    Views for chip integration from the final databases
# ============================================================================
# Copied from the final stages into one folder for chip integration, with
# the constraints, the power intent and the bump map.

HANDOFF := build/handoff

handoff-gds: gds
	mkdir -p $(HANDOFF)/gds
	$(foreach level,$(LAYOUT_LEVELS),cp $($(level)_DIR)/6_final.gds $(HANDOFF)/gds/$(level).gds;)

handoff-lef: part-views top-views
	mkdir -p $(HANDOFF)/lef
	cp $(ulc_part_DIR)/ulc_part.lef $(ulc_top_DIR)/ulc_top.lef $(HANDOFF)/lef/

handoff-lib: part-views top-views
	mkdir -p $(HANDOFF)/lib
	cp $(ulc_part_DIR)/ulc_part_{ss,tt,ff}.lib $(ulc_top_DIR)/ulc_top_{ss,tt,ff}.lib $(HANDOFF)/lib/

handoff-netlist: final
	mkdir -p $(HANDOFF)/netlist
	$(foreach level,$(LAYOUT_LEVELS),cp $($(level)_DIR)/6_final.v $(HANDOFF)/netlist/$(level).v;)

handoff-spef: final
	mkdir -p $(HANDOFF)/spef
	$(foreach level,$(LAYOUT_LEVELS),cp $($(level)_DIR)/6_final.spef $(HANDOFF)/spef/$(level).spef;)

handoff-sdc:
	mkdir -p $(HANDOFF)/sdc
	cp flow/*.sdc $(HANDOFF)/sdc/

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc
	mkdir -p $(HANDOFF)/power
	cp flow/ulc.upf flow/ulc_top/bumps.toml $(HANDOFF)/power/
.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc
