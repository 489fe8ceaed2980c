# Release 2.2: metal-only ECO on the routed database of release 2.1

ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/scaler_eco.toml

# patched copy
# The sources of release 2.1 are copied and patched in a scratch folder, and only files whose content
# changed are copied on, so that the stages behind them rerun by content. The RTL patch sorts ahead of
# the bench patch.
.PHONY: eco_src
eco_src:
	@rm -rf $(ECO_DIR)/src.new
	@mkdir -p $(ECO_DIR)/src.new
	@cp -r rtl model tb constraints design.json $(ECO_DIR)/src.new/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_DIR)/src.new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_DIR)/src.new -name '*.orig' -delete
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	@echo "eco: $(ECO_SRC) patched with $(ECO_PATCHES)"

# Bench, coverage, mutants and the ECO's own faults need only the sources.
.PHONY: eco_function
eco_function: eco_src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_eco_function
