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

ci: ci_function eqcheck early_place floorplan_check ci_layout eqcheck_final

# The project's own checks, beside the sign-off command
own_checks: scan_shift xcheck stage_slack tm2_check layout_figures floorplan_check

# Every level from a clean checkout to GDS, then the whole sign-off run and the own checks. make -k
# lets every check report before the run fails.
signoff: $(PNR_DIR)/6_final.gds eqcheck eqcheck_final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD_DIR)/signoff/scaler || status=1; \
	$(MAKE) -k own_checks || status=1; \
	exit $$status
eqcheck_final: $(PNR_DIR)/6_final.odb
