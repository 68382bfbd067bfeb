# ============================================================================
# top.mk    Early drop and bump map of the placed top
# ============================================================================

# ----------------------------------------------------------------------------
# Early static drop
# ----------------------------------------------------------------------------

ulc_top_IR_HASH := $(call content_hash,$(OPEN_SCRIPTS) flow/ulc_top/ir.tcl flow/ulc_top/bumps.tcl \
    flow/common/checks.tcl,$(ulc_top_PLACE_HASH))
ulc_top_IR := $(call stamp_of,$(ulc_top_DIR),early_ir,$(ulc_top_IR_HASH))

$(ulc_top_IR): $(call out_missing,$(ulc_top_DIR)/reports/early_ir.txt) | $(ulc_top_PLACE)
	rm -f $(ulc_top_DIR)/stamps/early_ir.*
	$(call layout_env,ulc_top) openroad -exit -no_init -no_splash -threads $(ulc_top_THREADS) \
	  -log $(ulc_top_DIR)/logs/early_ir.log flow/ulc_top/ir.tcl > $(ulc_top_DIR)/logs/early_ir.out 2>&1 \
	  || { tail -n 5 $(ulc_top_DIR)/logs/early_ir.out; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# The feed points for signoff/ulc_top.toml are written by the drop run and
# kept in the repository, so they are copied only on request.

top-early-ir: $(ulc_top_IR)
top-bumps: top-early-ir
	cp $(ulc_top_DIR)/reports/bump_sources.toml flow/ulc_top/bumps.toml
.PHONY: top-early-ir top-bumps
