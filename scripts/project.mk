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
	$(MAKE) -j1 ci_function bench_random_start commit_hold commit_hold_release_3.1

ci_chain:
	$(MAKE) -j1 equiv early_place floorplan_check ci_layout reset_outputs equiv_final

# The project's own checks beside the sign-off command, and the hand-off views read back
own_checks: bench_random_start commit_hold scan_shift xcheck stage_slack tm2_check layout_figures clock_tree clock_skew \
    floorplan_check reset_outputs handoff

# Every level from a clean checkout to GDS, with release 2.0's final DEF from its commit for the pin
# table and release 2.2 rebuilt from its own, then the whole sign-off run with the release bars and the
# own checks. make -k lets every check report before the run fails. The sign-off run is a target of its
# own because make -n executes every line that calls make, and would otherwise start it.
.PHONY: signoff_release
signoff: $(PNR_DIR)/6_final.gds equiv equiv_final pin_table release_2.2
	status=0; \
	$(MAKE) signoff_release || status=1; \
	$(MAKE) -k own_checks || status=1; \
	exit $$status

# The faults check copies the project once a fault, and a full disk broke their bench builds in run
# R8, so the run does not start with less free space than this in the build folder.
SIGNOFF_MIN_FREE_GB ?= 40

signoff_release: disk_space
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/scaler

.PHONY: disk_space
disk_space:
	@mkdir -p $(BUILD_DIR)
	@free=$$(df --output=avail -BG $(BUILD_DIR)/ | tail -n 1 | tr -dc 0-9); \
	    if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_MIN_FREE_GB) ]; then \
	        echo "disk_space: FAIL, $${free:-unknown} GB free under $(BUILD_DIR), at least $(SIGNOFF_MIN_FREE_GB) GB needed"; \
	        exit 1; \
	    fi; \
	    echo "disk_space: PASS, $$free GB free under $(BUILD_DIR)"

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
