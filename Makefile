# Scaler build

BUILD_DIR := build

.DEFAULT_GOAL := synth

# ---------------------------------------------------------------------------
# synthesis and equivalence

include tools/tools.mk

.PHONY: synth
synth: $(SYNTH_DIR)/scaler.v
