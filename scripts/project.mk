# Sign-off runs and continuous integration

SIGNOFF_CONFIG := signoff/scaler.toml

.PHONY: ci ci_function ci_layout early_synth signoff own_checks

# Bench, coverage and mutants need only the sources.
ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_ci_function

# Constraints, macros, supplies, routing and slack of the routed block. Misses that signoff/pending lists
# leave the verdict open, any other fails.
ci_layout: $(PNR_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only sdc,constrained,exceptions,macros,grid,routing,antenna,slack \
	    --out $(BUILD_DIR)/signoff_ci_layout

early_synth: $(SYNTH_DIR)/scaler.v
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/scaler.v --out $(BUILD_DIR)/signoff_early_synth

# The checks that need only the sources run beside the layout chain, each list in its order.
ci:
	$(MAKE) -j2 ci_sources ci_chain

.PHONY: ci_sources ci_chain
ci_sources:
	$(MAKE) -j1 ci_function eco_function bench_random_start

ci_chain:
	$(MAKE) -j1 equiv early_place floorplan_check ci_layout equiv_final eco_frozen

# The project's own checks beside the sign-off command, and the hand-off views read back
own_checks: bench_random_start scan_shift xcheck stage_slack tm2_check layout_figures clock_tree clock_skew \
    floorplan_check handoff_2.1

# Every level from a clean checkout to GDS, ECO included. Release 2.1 is built first, with release
# 2.0's final DEF from its commit for the pin table. Its own sign-off run is left out when its final
# DEF is the one that run R6 signed off, and runs otherwise. The ECO's layout then gets the whole
# sign-off run with the release bars, and the own checks. make -k lets every check report before the
# run fails.
RELEASE_2.1_DEF_MD5 := 754f12d451141f1978e0bc676c11975e

signoff: $(PNR_DIR)/6_final.gds equiv equiv_final pin_table eco_layout eco_equiv eco_equiv_final
	status=0; \
	built=$$(md5sum < $(PNR_DIR)/6_final.def | cut -d ' ' -f 1); \
	if [ "$$built" = "$(RELEASE_2.1_DEF_MD5)" ]; then \
	    echo "signoff: release 2.1's final DEF is run R6's ($$built), so its own sign-off run is left out"; \
	else \
	    echo "signoff: release 2.1's final DEF ($$built) is not run R6's ($(RELEASE_2.1_DEF_MD5))"; status=1; \
	    signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/scaler; \
	    $(MAKE) -k own_checks; \
	fi; \
	signoff run $(ECO_CONFIG) --release --out $(BUILD_DIR)/signoff/scaler_eco || status=1; \
	$(MAKE) -k eco_own_checks || status=1; \
	exit $$status

equiv_final: $(PNR_DIR)/6_final.odb

# The README's picture, drawn by OpenROAD from the final DEF and reduced for the repository
.PHONY: picture
picture: $(PNR_DIR)/6_final.odb flow/image.tcl
	IMAGE_DEF=$(PNR_DIR)/6_final.def IMAGE_FILE=$(PNR_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(PNR_DIR)/final_image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/final_image.log; exit 1; }
	convert $(PNR_DIR)/final.png -resize 720x -colors 64 PNG8:runs/layout.png

# Power by cell kind and unit, from the instance table of a sign-off power check
.PHONY: power_groups power_baseline
POWER_TABLE ?= $(BUILD_DIR)/signoff/scaler/power/instances.tsv
power_groups:
	python3 scripts/power/power_groups.py 2.1=$(POWER_TABLE)

# Release 1.1's power check, rebuilt from its commit, for the before column
power_baseline: release_1.1
	cd $(RELEASES_DIR)/1.1 && $(RELEASE_ENV) signoff run signoff/scaler_eco.toml --only power --out build/signoff_power
	python3 scripts/power/power_groups.py 1.1=$(RELEASES_DIR)/1.1/build/signoff_power/power/instances.tsv
