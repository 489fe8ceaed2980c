# Past releases, each rebuilt from the commit that its sign-off run checked out
#
# A release's files are taken from its commit into a work tree of its own under build/releases, and
# its own make command builds it there with an environment of only the machine's settings, so that
# nothing of this checkout's make reaches it. The files are taken only once for a commit, so that the
# release's own stages rerun by their contents and dates as they did in its run.

RELEASES_DIR := $(BUILD_DIR)/releases
RELEASE_1.0_COMMIT := f012ada3dd1a04140dadc4d99012a6207eecad41
RELEASE_1.0_TARGET := gds
RELEASE_1.0_DEF := build/pnr/6_final.def
RELEASE_1.1_COMMIT := bba82a2c128800a042303d47acbafd155a257780
RELEASE_1.1_TARGET := eco_layout
RELEASE_1.1_DEF := build/eco/pnr/6_final.def
RELEASE_2.0_COMMIT := e18e053de578d4098cb640c53cc0ea9c54d8fdb6
RELEASE_2.0_TARGET := gds
RELEASE_2.0_DEF := build/pnr/6_final.def

RELEASE_ENV = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" PDK_ROOT="$$PDK_ROOT" \
    FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE"

.PHONY: release_1.0 release_1.1 release_2.0

define release_rule
release_$(1):
	@mkdir -p $(RELEASES_DIR)/$(1)
	@if [ "$$$$(cat $(RELEASES_DIR)/$(1)/.commit 2>/dev/null)" != "$(RELEASE_$(1)_COMMIT)" ]; then \
	    rm -rf $(RELEASES_DIR)/$(1) && mkdir -p $(RELEASES_DIR)/$(1) && \
	    git archive $(RELEASE_$(1)_COMMIT) | tar -x -C $(RELEASES_DIR)/$(1) && \
	    echo $(RELEASE_$(1)_COMMIT) > $(RELEASES_DIR)/$(1)/.commit || exit 1; \
	    echo "release $(1): files of $(RELEASE_$(1)_COMMIT) in $(RELEASES_DIR)/$(1)"; \
	fi
	cd $(RELEASES_DIR)/$(1) && $$(RELEASE_ENV) make $(RELEASE_$(1)_TARGET) > release.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(RELEASES_DIR)/$(1)/release.log; echo "release $(1): build failed"; exit 1; }
	@md5sum $(RELEASES_DIR)/$(1)/$(RELEASE_$(1)_DEF)
endef

$(eval $(call release_rule,1.0))
$(eval $(call release_rule,1.1))
$(eval $(call release_rule,2.0))

# Release 2.1 keeps release 2.0's pins (which are release 1.1's): the committed table must be the one
# that release 2.0's final DEF gives.
.PHONY: pin_table
pin_table: release_2.0
	python3 scripts/pins_from_def.py $(RELEASES_DIR)/2.0/$(RELEASE_2.0_DEF) $(BUILD_DIR)/pins.tcl
	@cmp -s $(BUILD_DIR)/pins.tcl $(PIN_TABLE) \
	    || { diff $(PIN_TABLE) $(BUILD_DIR)/pins.tcl | head -n 10; \
	         echo "pin_table: FAIL, $(PIN_TABLE) is not release 2.0's pins"; exit 1; }
	@echo "pin_table: PASS"
