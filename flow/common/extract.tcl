# ============================================================================
# extract.tcl    Parasitics of the routed database for the ECO
# ============================================================================

set stage_db $::env(LEVEL_DIR)/5_2_route.odb
source flow/common/setup.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_3_route.spef
