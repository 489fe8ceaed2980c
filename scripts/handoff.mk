# Views of the routed block for the chip
#
# make handoff writes the views of release 3.0 from the main layout. An ECO's views are written by
# make eco_handoff (scripts/eco.mk) into a folder of their own.

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LAYOUT ?= $(PNR_DIR)/6_final
HANDOFF_SDC_FILE ?= $(SDC_FILE)
HANDOFF_RUN_DIR := $(HANDOFF_DIR)/run
HANDOFF_SDC := $(HANDOFF_RUN_DIR)/scaler_func_model.sdc
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_LIB_DIR)/$(LINE_BUFFER_MACRO)_typ_1p20V_25C.lib

.PHONY: handoff
handoff: $(PNR_DIR)/6_final.gds
	$(MAKE) handoff_views

# The views are made from the layout as it stands and never rebuild it, so the target names no layout
# file as a prerequisite. A missing file stops it instead.
.PHONY: handoff_views handoff_check

# Each file named must exist and hold something, or the target fails.
define handoff_written
	@for file in $(1); do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $$file was not written"; exit 1; }; \
	    echo "handoff: wrote $(HANDOFF_DIR)/$$file ($$(du -h $(HANDOFF_DIR)/$$file | cut -f 1))"; \
	done
endef

define handoff_session
	@$(2) $(PNR) $(3) > $(HANDOFF_RUN_DIR)/$(1).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_RUN_DIR)/$(1).log; echo "handoff: $(1) failed"; exit 1; }
endef

# The SDC of a mode is the project's, run on the routed block with the tree built, and written out with
# every port budget resolved to its reference pin. It sources no helper.
define mode_sdc
	$(call handoff_session,sdc_$(1),PROJECT_SDC=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/scaler_$(1).sdc \
	    SLACK_RECORD=$(HANDOFF_RUN_DIR)/scaler_$(1).slack ROUTED_DESIGN=$(HANDOFF_LAYOUT).odb \
	    HANDOFF_DIR=$(HANDOFF_DIR),flow/handoff_sdc.tcl)
	$(call handoff_written,scaler_$(1).sdc)
endef

# Each corner's view is written in a session that has only that corner's Liberty loaded. With more
# than one, every view gets the slow corner's clock-to-output.
define timing_view
	$(call handoff_session,timing_$(1),CORNER=$(1) CORNER_LIB_FILES="$(2)" VIEW_SDC=$(HANDOFF_SDC) \
	    ROUTED_DESIGN=$(HANDOFF_LAYOUT).odb HANDOFF_DIR=$(HANDOFF_DIR),flow/handoff_timing.tcl)
	$(call handoff_written,scaler_$(1).lib)
endef

# The read-back keeps its report and log with the views. It can also run on its own, on the views as
# they stand.
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN_DIR=$(HANDOFF_RUN_DIR) $(PNR) flow/handoff_check.tcl
handoff_views handoff_check: LAYCHK_DIR = $(HANDOFF_RUN_DIR)

handoff_check:
	$(call run_check,handoff_check,$(HANDOFF_CHECK))

handoff_views:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_RUN_DIR)

	@cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/scaler.gds
	$(call handoff_written,scaler.gds)

	$(call handoff_session,views,ROUTED_DESIGN=$(HANDOFF_LAYOUT).odb HANDOFF_DIR=$(HANDOFF_DIR), \
	    flow/handoff_views.tcl)
	$(call handoff_written,scaler.lef scaler.v scaler_slow.spef scaler_typ.spef scaler_fast.spef)

	$(call mode_sdc,func,$(HANDOFF_SDC_FILE))
	$(call mode_sdc,shift,$(SHIFT_SDC_FILE))

# The timing views read the functional SDC without its driving cells, which the model would otherwise
# count into every arc.
	@grep -v '^set_driving_cell' $(HANDOFF_DIR)/scaler_func.sdc > $(HANDOFF_SDC)
	$(call timing_view,slow,$(SLOW_LIB_FILES))
	$(call timing_view,typ,$(TYP_LIB_FILES))
	$(call timing_view,fast,$(FAST_LIB_FILES))

# The stage table goes with the views whatever its verdict, which make stage_slack judges. A table
# without its spread line stopped early and fails the target.
	@CHECK_REPORT=$(HANDOFF_DIR)/stage_slack.rpt ROUTED_DESIGN=$(HANDOFF_LAYOUT).odb \
	    ROUTED_SPEF=$(HANDOFF_LAYOUT)_slow.spef $(PNR) scripts/layout_checks/stage_slack.tcl \
	    > $(HANDOFF_RUN_DIR)/stage_slack.log 2>&1; \
	    grep -q '^spread of stages' $(HANDOFF_DIR)/stage_slack.rpt \
	    || { tail -n 5 $(HANDOFF_RUN_DIR)/stage_slack.log; echo "handoff: stage_slack.rpt is not complete"; exit 1; }
	$(call handoff_written,stage_slack.rpt)
	@tail -n 2 $(HANDOFF_DIR)/stage_slack.rpt

	$(call run_check,handoff_check,$(HANDOFF_CHECK))

