# Speed studies on a routed layout

SPEED_DIR ?= $(BUILD_DIR)/speed
CLASS_SLACK_BELOW ?= 0.0
# 1 lets endpoints that no rule takes pass with their list
CLASS_ALLOW_OTHER ?= 0
# class names whose rules are left out, to try the rules
CLASS_RULES_OFF ?=
# 1 when ROUTED_SPEF holds global-route estimates of a layout that is not routed yet
CLASS_ESTIMATED ?= 0

# ROUTED_SPEF names the nominal extraction, as for the layout checks, and the session reads the slow
# one beside it. A name that already ends in _slow.spef is read as it is.
CLASS_SPEF = $(if $(filter %_slow.spef,$(ROUTED_SPEF)),$(ROUTED_SPEF),$(ROUTED_SPEF:.spef=_slow.spef))

# The table and worst paths go to the report, every endpoint to the TSV. The target passes only when
# the session ends well and the report's last line is its PASS.
.PHONY: endpoint_classes
endpoint_classes:
	@mkdir -p $(SPEED_DIR)
	@rm -f $(SPEED_DIR)/endpoint_classes.rpt $(SPEED_DIR)/endpoint_classes.tsv
	@CLASS_REPORT=$(SPEED_DIR)/endpoint_classes.rpt CLASS_TSV=$(SPEED_DIR)/endpoint_classes.tsv \
	    CLASS_SLACK_BELOW=$(CLASS_SLACK_BELOW) CLASS_ALLOW_OTHER=$(CLASS_ALLOW_OTHER) \
	    CLASS_RULES_OFF="$(CLASS_RULES_OFF)" CLASS_ESTIMATED=$(CLASS_ESTIMATED) ROUTED_DESIGN=$(ROUTED_DESIGN) ROUTED_SPEF=$(CLASS_SPEF) \
	    $(PNR) scripts/timing/endpoint_classes.tcl > $(SPEED_DIR)/endpoint_classes.log 2>&1; status=$$?; \
	    touch $(SPEED_DIR)/endpoint_classes.rpt; cat $(SPEED_DIR)/endpoint_classes.rpt; \
	    if ! tail -n 1 $(SPEED_DIR)/endpoint_classes.rpt | grep -qE '^endpoint_classes: (PASS|FAIL)'; then \
	        tail -n 5 $(SPEED_DIR)/endpoint_classes.log; echo "endpoint_classes: FAIL, the session stopped early"; \
	        exit 1; \
	    fi; \
	    tail -n 1 $(SPEED_DIR)/endpoint_classes.rpt | grep -q '^endpoint_classes: PASS$$' && [ $$status -eq 0 ]

# The global route's estimates of a stage as SPEF, one file a scene, for endpoint_classes with
# CLASS_ESTIMATED=1 (GRT_STAGE names the stage in RESULTS_DIR)
GRT_STAGE ?= 5_1_grt
.PHONY: grt_spef
grt_spef:
	@mkdir -p $(SPEED_DIR)
	GRT_STAGE=$(GRT_STAGE) GRT_SPEF=$(SPEED_DIR)/$(GRT_STAGE).spef $(PNR) scripts/timing/grt_spef.tcl \
	    > $(SPEED_DIR)/grt_spef.log 2>&1 || { tail -n 20 $(SPEED_DIR)/grt_spef.log; exit 1; }
	@ls $(SPEED_DIR)/$(GRT_STAGE)_slow.spef

# Worst setup slack of each port group on the final layout, at the slow corner with its own extraction
.PHONY: port_groups
port_groups:
	@mkdir -p $(SPEED_DIR)
	FINAL_NETLIST=$(PNR_DIR)/6_final.v CORNER_SPEF=$(PNR_DIR)/6_final_slow.spef CORNER_LIB_FILES="$(SLOW_LIB_FILES)" \
	    $(OPEN_STA) $(CURDIR)/scripts/timing/port_groups.tcl > $(SPEED_DIR)/port_groups.log 2>&1; status=$$?; \
	    grep -A 20 '^group' $(SPEED_DIR)/port_groups.log; exit $$status
