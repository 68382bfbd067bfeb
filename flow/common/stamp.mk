# ============================================================================
# stamp.mk    Content-hash stamps for flow stages
# ============================================================================

# A stage is judged by the content of its inputs, never by file dates, since
# build/ can come back with a fresh checkout around it. Each stage leaves
# STAMP_DIR/STAGE.HASH, where HASH covers its input files, its settings and
# the hash of the stage before it. A missing output forces the stage again.

# content_hash FILES, WORDS
content_hash = $(firstword $(shell { cat $(sort $(1)) /dev/null; echo '$(strip $(2))'; } | sha1sum))

# stamp_of DIR, STAGE, HASH
stamp_of = $(1)/stamps/$(2).$(3)

# out_missing FILES
out_missing = $(if $(strip $(foreach f,$(1),$(if $(wildcard $(f)),,x))),force-stage)

.PHONY: force-stage
force-stage:
