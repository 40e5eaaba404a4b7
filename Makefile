# ============================================================================
# Makefile
# Build entry point of berkane-rxfe
# ============================================================================

.PHONY: all
all: lane top-synth

include flow/flow.mk
-include flow/top/top.mk
