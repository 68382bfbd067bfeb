# ============================================================================
# extract.tcl    Parasitics of the routed database for the ECO
# ============================================================================

set stage_db $::env(EXTRACT_DB)
source flow/common/setup.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
