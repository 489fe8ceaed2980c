# Layout checks

LAYCHK_DIR := $(BUILD_DIR)/laychk
SCAN_DESIGN ?= $(PNR_DIR)/2_2_scan.odb
PLACED_DESIGN ?= $(PNR_DIR)/3_place.odb
ROUTED_DESIGN ?= $(PNR_DIR)/6_final.odb
ROUTED_SPEF ?= $(PNR_DIR)/6_final.spef
FINAL_GDS ?= $(PNR_DIR)/6_final.gds
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The checks read the layout as it stands and never rebuild it, so they name no layout file as a
# prerequisite. A missing file fails the check instead.
.PHONY: floorplan_check stage_slack tm2_check layout_figures clock_tree slack_compare clock_skew

# Each check writes its items to a report beside the session log. It passes only when the session
# ends well and the report's last line is its own PASS, so a session that stops early fails.
define run_check
	@mkdir -p $(LAYCHK_DIR)
	@rm -f $(LAYCHK_DIR)/$(1).rpt
	@CHECK_REPORT=$(LAYCHK_DIR)/$(1).rpt $(2) > $(LAYCHK_DIR)/$(1).log 2>&1; status=$$?; \
	    touch $(LAYCHK_DIR)/$(1).rpt; cat $(LAYCHK_DIR)/$(1).rpt; \
	    if ! tail -n 1 $(LAYCHK_DIR)/$(1).rpt | grep -qE ': (PASS|FAIL)'; then \
	        tail -n 5 $(LAYCHK_DIR)/$(1).log; echo "$(1): FAIL, the session stopped early"; exit 1; \
	    fi; \
	    tail -n 1 $(LAYCHK_DIR)/$(1).rpt | grep -q ': PASS$$' && [ $$status -eq 0 ]
endef

floorplan_check:
	$(call run_check,floorplan_check,SCAN_DESIGN=$(SCAN_DESIGN) PLACED_DESIGN=$(PLACED_DESIGN) \
	    $(PNR) scripts/layout_checks/floorplan_check.tcl)

# The check on the netlist with plain flops added, which must fail on its area. The 1,400 flops count
# 88,900 um2 at their scan twins' area (2.1% of the core), so any netlist above 61% goes over the bound.
FLOORPLAN_BAD_DIR = $(LAYCHK_DIR)/floorplan_check_bad_input
FLOORPLAN_BAD_FLOPS := 1400

.PHONY: floorplan_check_bad_input
floorplan_check_bad_input:
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@rm -f $(FLOORPLAN_BAD_DIR)/floorplan_check.rpt
	$(CHECK_PYTHON) scripts/layout_checks/inflate_netlist.py $(SYNTH_NETLIST_FILES) --top $(DESIGN_NAME) \
	    --cell sg13g2_dfrbpq_1 --count $(FLOORPLAN_BAD_FLOPS) --out $(FLOORPLAN_BAD_DIR)/$(DESIGN_NAME).v
	@CHECK_REPORT=$(FLOORPLAN_BAD_DIR)/floorplan_check.rpt SYNTH_NETLIST_FILES=$(FLOORPLAN_BAD_DIR)/$(DESIGN_NAME).v \
	    SCAN_DESIGN=$(SCAN_DESIGN) PLACED_DESIGN=$(PLACED_DESIGN) $(PNR) scripts/layout_checks/floorplan_check.tcl \
	    > $(FLOORPLAN_BAD_DIR)/floorplan_check.log 2>&1; status=$$?; \
	    touch $(FLOORPLAN_BAD_DIR)/floorplan_check.rpt; head -n 2 $(FLOORPLAN_BAD_DIR)/floorplan_check.rpt; \
	    tail -n 1 $(FLOORPLAN_BAD_DIR)/floorplan_check.rpt; \
	    if ! tail -n 1 $(FLOORPLAN_BAD_DIR)/floorplan_check.rpt | grep -q '^floorplan_check: FAIL'; then \
	        tail -n 5 $(FLOORPLAN_BAD_DIR)/floorplan_check.log; \
	        echo "floorplan_check_bad_input: FAIL, the check passed or stopped early"; exit 1; fi; \
	    if [ $$status -eq 0 ] || ! grep -q '^FAIL  netlist area ' $(FLOORPLAN_BAD_DIR)/floorplan_check.rpt; then \
	        echo "floorplan_check_bad_input: FAIL, the netlist's area passed"; exit 1; fi
	@echo "floorplan_check_bad_input: PASS"

# The spare access check of the final stage on a copy of the routed database with a Metal2 shape of the
# ground grid over one unconnected spare pin. It must name that pin on the copy and not as routed.
SPARE_BAD_PIN := spare_00_0_inv_1/Y

.PHONY: spare_access_bad_input
spare_access_bad_input:
	$(call run_check,spare_access_bad_input,ROUTED_DESIGN=$(ROUTED_DESIGN) SPARE_BAD_PIN=$(SPARE_BAD_PIN) \
	    SPARE_BAD_DIR=$(LAYCHK_DIR)/spare_access_bad_input $(PNR) scripts/layout_checks/spare_access_bad_input.tcl)

# The hand-off views carry the same table.
STAGE_SLACK = ROUTED_DESIGN=$(ROUTED_DESIGN) ROUTED_SPEF=$(ROUTED_SPEF:.spef=_slow.spef) \
    $(PNR) scripts/layout_checks/stage_slack.tcl

stage_slack:
	$(call run_check,stage_slack,$(STAGE_SLACK))

tm2_check:
	$(call run_check,tm2_check,$(CHECK_PYTHON) scripts/layout_checks/tm2_check.py $(FINAL_GDS) $(DESIGN_NAME))

# Pin arrivals are read at one corner a session.
layout_figures:
	$(call run_check,layout_figures_slow,CORNER=slow ROUTED_DESIGN=$(ROUTED_DESIGN) \
	    $(PNR) scripts/layout_checks/layout_figures.tcl)
	$(call run_check,layout_figures_fast,CORNER=fast ROUTED_DESIGN=$(ROUTED_DESIGN) \
	    $(PNR) scripts/layout_checks/layout_figures.tcl)

# The clk tree's insertion by part and its arrivals by group, one corner a session.
clock_tree:
	$(call run_check,clock_tree_slow,CORNER=slow ROUTED_DESIGN=$(ROUTED_DESIGN) \
	    ROUTED_SPEF=$(ROUTED_SPEF:.spef=_slow.spef) $(PNR) scripts/layout_checks/clock_tree.tcl)
	$(call run_check,clock_tree_fast,CORNER=fast ROUTED_DESIGN=$(ROUTED_DESIGN) \
	    ROUTED_SPEF=$(ROUTED_SPEF:.spef=_fast.spef) $(PNR) scripts/layout_checks/clock_tree.tcl)

# The final stage's worst endpoints against a sign-off run of the slack check on the same layout
# (signoff run signoff/scaler.toml --only slack --out build/so_slack).
SLACK_SIGNOFF ?= $(BUILD_DIR)/so_slack

slack_compare:
	$(CHECK_PYTHON) scripts/layout_checks/slack_compare.py $(PNR_DIR)/reports/6_final_endpoints.tsv \
	    $(SLACK_SIGNOFF)

# Clock skew as the register pins see it, in each mode at each corner, one session each, and the
# table of both modes and the three corners. The typical corner reads the nominal extraction.
CLOCK_SKEW_MODES := func shift
CLOCK_SKEW_CORNERS := slow typ fast
CLOCK_SKEW_SESSIONS := $(foreach m,$(CLOCK_SKEW_MODES),$(foreach c,$(CLOCK_SKEW_CORNERS),clock_skew_$(m)_$(c)))
CLOCK_SKEW_SDC_func := $(SDC_FILE)
CLOCK_SKEW_SDC_shift := $(SHIFT_SDC_FILE)
CLOCK_SKEW_SPEF_slow := $(ROUTED_SPEF:.spef=_slow.spef)
CLOCK_SKEW_SPEF_typ := $(ROUTED_SPEF)
CLOCK_SKEW_SPEF_fast := $(ROUTED_SPEF:.spef=_fast.spef)
# A sign-off run's timing folder on the same layout, for the comparison
CLOCK_SKEW_SIGNOFF ?=

.PHONY: $(CLOCK_SKEW_SESSIONS)
$(CLOCK_SKEW_SESSIONS): clock_skew_%:
	$(call run_check,clock_skew_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    MODE_SDC=$(CLOCK_SKEW_SDC_$(word 1,$(subst _, ,$*))) ROUTED_DESIGN=$(ROUTED_DESIGN) \
	    ROUTED_SPEF=$(CLOCK_SKEW_SPEF_$(word 2,$(subst _, ,$*))) CLOCK_SKEW_TSV=$(LAYCHK_DIR)/clock_skew_$*.tsv \
	    $(PNR) scripts/layout_checks/clock_skew.tcl)

clock_skew: $(CLOCK_SKEW_SESSIONS)
	$(MAKE) clock_skew_table

.PHONY: clock_skew_table
clock_skew_table:
	$(call run_check,clock_skew,$(CHECK_PYTHON) scripts/layout_checks/clock_skew.py \
	    $(foreach s,$(CLOCK_SKEW_SESSIONS),$(LAYCHK_DIR)/$(s).tsv) \
	    $(if $(CLOCK_SKEW_SIGNOFF),--signoff $(CLOCK_SKEW_SIGNOFF)))

# Reset assertion at the output ports, one corner a session. The layout tool's timer has no clear or preset
# arcs, so OpenSTA times these paths (tools/README.rst).
OPEN_STA ?= sta -no_splash -exit
RESET_OUTPUTS_LAYOUT ?= $(PNR_DIR)/6_final
RESET_OUTPUTS_DIR ?= $(BUILD_DIR)/laychk
RESET_OUTPUTS = FINAL_NETLIST=$(RESET_OUTPUTS_LAYOUT).v RESET_SYNC_FLOPS='u_reset_sync.in_reset*' \
    REQUEST_FLOPS='u_ahb_regs.commit_req*' \
    $(OPEN_STA) $(CURDIR)/scripts/layout_checks/reset_outputs.tcl

.PHONY: reset_outputs reset_outputs_bad_input reset_outputs_bad_request
reset_outputs: LAYCHK_DIR = $(RESET_OUTPUTS_DIR)
reset_outputs:
	$(call run_check,reset_outputs_slow,CORNER=slow CORNER_LIB_FILES="$(SLOW_LIB_FILES)" \
	    CORNER_SPEF=$(RESET_OUTPUTS_LAYOUT)_slow.spef $(RESET_OUTPUTS))
	$(call run_check,reset_outputs_fast,CORNER=fast CORNER_LIB_FILES="$(FAST_LIB_FILES)" \
	    CORNER_SPEF=$(RESET_OUTPUTS_LAYOUT)_fast.spef $(RESET_OUTPUTS))

# The check must fail on release 3.0, whose port flops took the reset from the domain's tree.
reset_outputs_bad_input: release_3.0
	@mkdir -p $(LAYCHK_DIR)
	@if $(MAKE) --no-print-directory reset_outputs RESET_OUTPUTS_LAYOUT=$(RELEASES_DIR)/3.0/build/pnr/6_final \
	        RESET_OUTPUTS_DIR=$(LAYCHK_DIR)/reset_outputs_bad_input > $(LAYCHK_DIR)/reset_outputs_bad_input.log 2>&1; then \
	    cat $(LAYCHK_DIR)/reset_outputs_bad_input.log; \
	    echo "reset_outputs_bad_input: FAIL, the check passed release 3.0"; exit 1; \
	fi
	@cat $(LAYCHK_DIR)/reset_outputs_bad_input/reset_outputs_slow.rpt
	@grep -q '^reset_outputs slow: FAIL$$' $(LAYCHK_DIR)/reset_outputs_bad_input/reset_outputs_slow.rpt \
	    && grep -q 'miss their budget' $(LAYCHK_DIR)/reset_outputs_bad_input/reset_outputs_slow.rpt \
	    || { echo "reset_outputs_bad_input: FAIL, the check stopped for another reason"; exit 1; }
	@echo "reset_outputs_bad_input: PASS, the check failed release 3.0 on its slack"

# The request's part must fail on release 3.1, whose register file sampled rst_n through two flops.
reset_outputs_bad_request: release_3.1
	@mkdir -p $(LAYCHK_DIR)
	@if $(MAKE) --no-print-directory reset_outputs RESET_OUTPUTS_LAYOUT=$(RELEASES_DIR)/3.1/build/pnr/6_final \
	        RESET_OUTPUTS_DIR=$(LAYCHK_DIR)/reset_outputs_bad_request > $(LAYCHK_DIR)/reset_outputs_bad_request.log 2>&1; then \
	    cat $(LAYCHK_DIR)/reset_outputs_bad_request.log; \
	    echo "reset_outputs_bad_request: FAIL, the check passed release 3.1"; exit 1; \
	fi
	@cat $(LAYCHK_DIR)/reset_outputs_bad_request/reset_outputs_slow.rpt
	@grep -q '^reset_outputs slow: FAIL$$' $(LAYCHK_DIR)/reset_outputs_bad_request/reset_outputs_slow.rpt \
	    && grep -q '^FAIL  no timed path from rst_n to the commit request' \
	        $(LAYCHK_DIR)/reset_outputs_bad_request/reset_outputs_slow.rpt \
	    || { echo "reset_outputs_bad_request: FAIL, the check stopped for another reason"; exit 1; }
	@echo "reset_outputs_bad_request: PASS, the check failed release 3.1 on the request's path"
