# Scaler build

BUILD_DIR := build

.DEFAULT_GOAL := synth

# ---------------------------------------------------------------------------
# synthesis and equivalence

include tools/tools.mk

.PHONY: synth eqcheck
synth: $(SYNTH_DIR)/scaler.v
eqcheck: $(SYNTH_DIR)/eqcheck.json
