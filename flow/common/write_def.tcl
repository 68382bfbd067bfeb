# ============================================================================
# write_def.tcl    DEF of a stage database, for pictures
# ============================================================================

read_db $::env(STAGE_DB)
write_def $::env(DEF_FILE)
