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
RELEASE_1.1_MD5 := 880646d957f4702935132738b700c493
RELEASE_2.0_COMMIT := e18e053de578d4098cb640c53cc0ea9c54d8fdb6
RELEASE_2.0_TARGET := gds
RELEASE_2.0_DEF := build/pnr/6_final.def
RELEASE_2.0_MD5 := 7a15b072b15a51a150b133377fc70fb2
RELEASE_2.1_COMMIT := c91d294608b0693d92ccb6fea148848dc5c76f6a
RELEASE_2.1_TARGET := gds
RELEASE_2.1_DEF := build/pnr/6_final.def
RELEASE_2.1_MD5 := 754f12d451141f1978e0bc676c11975e

# Release 2.2's tree builds release 2.1 before the ECO, so both final DEFs are checked there.
RELEASE_2.2_COMMIT := 6418673afb7bcf50effa22f11b8a7df3807bb850
RELEASE_2.2_TARGET := eco_layout
RELEASE_2.2_DEF := build/pnr/6_final.def build/eco/pnr/6_final.def
RELEASE_2.2_MD5 := $(RELEASE_2.1_MD5) a052494e6d4188134e316d9506cf9caa

# Release 3.0, the 7.0 ns speed grade. Its port flops took the reset from the domain's tree.
RELEASE_3.0_COMMIT := 8a655fd0bf399cef7b4a8afaf5cd0fb834b3bc8c
RELEASE_3.0_TARGET := gds
RELEASE_3.0_DEF := build/pnr/6_final.def
RELEASE_3.0_MD5 := 8ee2bf09411ffb64ec23791328346a21

# Release 3.1, with the commit and reset-edge repairs. Its register file sampled rst_n through two flops.
RELEASE_3.1_COMMIT := 302e720cfa55826ee6febee253332f778c7113ed
RELEASE_3.1_TARGET := gds
RELEASE_3.1_DEF := build/pnr/6_final.def
RELEASE_3.1_MD5 := fce66a4509dfdb695539a52e965625a3

RELEASE_ENV = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" PDK_ROOT="$$PDK_ROOT" \
    FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE"

.PHONY: release_1.0 release_1.1 release_2.0 release_2.1 release_2.2 release_3.0 release_3.1

# Each final DEF must have the md5 of its sign-off run. A release without a stated md5 only prints it.
define release_md5_check
@set -- $(RELEASE_$(1)_MD5); \
	for def in $(RELEASE_$(1)_DEF); do \
	    test -f $(RELEASES_DIR)/$(1)/$$$$def || { echo "release $(1): FAIL, $$$$def was not written"; exit 1; }; \
	    built=$$$$(md5sum < $(RELEASES_DIR)/$(1)/$$$$def | cut -d ' ' -f 1); \
	    if [ "$$$$built" != "$$$$1" ]; then \
	        echo "release $(1): FAIL, $(RELEASES_DIR)/$(1)/$$$$def has md5 $$$$built, expected $$$$1"; exit 1; \
	    fi; \
	    echo "release $(1): $$$$def has md5 $$$$built as expected"; \
	    shift; \
	done
endef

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
	$(if $(RELEASE_$(1)_MD5),$(call release_md5_check,$(1)),@md5sum $(RELEASES_DIR)/$(1)/$(RELEASE_$(1)_DEF))
endef

$(eval $(call release_rule,1.0))
$(eval $(call release_rule,1.1))
$(eval $(call release_rule,2.0))
$(eval $(call release_rule,2.1))
$(eval $(call release_rule,2.2))
$(eval $(call release_rule,3.0))
$(eval $(call release_rule,3.1))

# Release 2.1 keeps release 2.0's pins (which are release 1.1's): the committed table must be the one
# that release 2.0's final DEF gives.
.PHONY: pin_table
pin_table: release_2.0
	python3 scripts/pins_from_def.py $(RELEASES_DIR)/2.0/$(RELEASE_2.0_DEF) $(BUILD_DIR)/pins.tcl
	@cmp -s $(BUILD_DIR)/pins.tcl $(PIN_TABLE) \
	    || { diff $(PIN_TABLE) $(BUILD_DIR)/pins.tcl | head -n 10; \
	         echo "pin_table: FAIL, $(PIN_TABLE) is not release 2.0's pins"; exit 1; }
	@echo "pin_table: PASS"
