# Scaler build

BUILD_DIR := build

.DEFAULT_GOAL := synth

# ---------------------------------------------------------------------------
# synthesis and equivalence

include tools/tools.mk

.PHONY: synth
synth: $(SYNTH_DIR)/scaler.v

# ---------------------------------------------------------------------------
# layout

include flow/config.mk

PNR_DIR := $(RESULTS_DIR)

# Procedures that each stage sources
STAGE_TCL = flow/load.tcl flow/parasitics.tcl flow/reset_bounds.tcl

# Settings that each stage reads
KIT_SETTINGS = DESIGN_NAME PLATFORM_DIR LINE_BUFFER_MACRO LAYOUT_TECH_LEF SC_LEF ADDITIONAL_LEFS \
    SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS SLOW_RC_SCALE FAST_RC_SCALE \
    VIA_RESISTANCE
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA PLACE_SITE NORTH_BAND \
    MACRO_PLACE_HALO IO_PLACER_H IO_PLACER_V PIN_TABLE
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY RESET_SYNC_REGION RESET_PORT_FLOPS RESET_PORT_MUX_CELL RESET_PORT_ROOT_CELL RESET_CHAIN_CELL RESET_CHAIN_STEP SRAM_CLOCK_ADVANCE CAPTURE_ROWS SCAN_CHAINS SCAN_MAX_CHAIN_LENGTH \
    SCAN_GATE_CELL MACRO_PLACE_HALO $(SPARE_SETTINGS)
SPARE_SETTINGS = SPARE_ISLANDS SPARE_GATES SPARE_FLOPS SPARE_FLOP_CELL SPARE_CLOCK_GATE_CELL SPARE_TIE_LOW_CELL \
    SPARE_TIE_HIGH_CELL SPARE_TIE_FANOUT
PLACE_SETTINGS = SRAM_CLOCK_ADVANCE PORT_BUFFER_CELL SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN \
    TNS_END_PERCENT SCAN_CHAINS
CTS_SETTINGS = CLOCK_GATE_SPAN SRAM_CLOCK_ADVANCE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_MAX_SLEW CTS_CAP_DERATE CTS_WIRE_RC \
    CTS_ROOT_CELL CTS_HCLK_DELAY_CELL CTS_HCLK_LAG
CTS_REPAIR_SETTINGS = SHIFT_SDC_FILE CTS_WIRE_RC SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT \
    HOLD_SLACK_MARGIN
GLOBAL_ROUTE_SETTINGS = SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER CLOCK_DRIVER_SLEW \
    ROUTING_LAYER_ADJUSTMENTS SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT HOLD_SLACK_MARGIN \
    FILL_CELLS
DETAIL_ROUTE_SETTINGS = SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CLOCK_REPAIR_SETTINGS = SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER RCX_RULES \
    CLOCK_REPAIR_SKEW CLOCK_REPAIR_ROUNDS
ECO_SETTINGS = SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN \
    SLEW_MARGIN CAP_MARGIN TRIM_SETUP_TARGET TRIM_HOLD_MARGIN FILL_CELLS
FILL_SETTINGS = SHIFT_SDC_FILE FILL_CONFIG
FINAL_SETTINGS = SHIFT_SDC_FILE RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GDS_SETTINGS = PLATFORM_DIR LAYOUT_TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES

# A stage runs again when the checksums of its files or the values of its settings change, not their
# dates. Each stage keeps a list of both, and the list is written only when it differs.
define stage_inputs
	@mkdir -p $(PNR_DIR)
	@{ md5sum $(filter-out FORCE,$^); $(foreach v,$(1),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "layout: $(1)"
	@/usr/bin/time -f '$(1) %e s' -o $(PNR_DIR)/$(1).time $(PNR) -log $(PNR_DIR)/$(1).log $(2) > /dev/null \
	    || { rm -f $(PNR_DIR)/$(1).odb; tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }
	@cat $(PNR_DIR)/$(1).time
endef

.PHONY: layout floorplan scan_swap pdn global_place place place_image early_place cts global_route \
    detail_route clock_repair eco fill final gds FORCE
layout: gds place_image
floorplan: $(PNR_DIR)/2_1_floorplan.odb
scan_swap: $(PNR_DIR)/2_2_scan.odb
pdn: $(PNR_DIR)/2_3_pdn.odb
global_place: $(PNR_DIR)/3_1_global.odb
place: $(PNR_DIR)/3_place.odb
place_image: $(PNR_DIR)/place.png
cts: $(PNR_DIR)/4_cts.odb
global_route: $(PNR_DIR)/5_1_grt.odb
detail_route: $(PNR_DIR)/5_2_route.odb
clock_repair: $(PNR_DIR)/5_3_clock.odb
eco: $(PNR_DIR)/5_3_eco.odb
fill: $(PNR_DIR)/6_1_fill.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds
FORCE:

$(PNR_DIR)/2_1_floorplan.inputs: flow/floorplan.tcl $(STAGE_TCL) $(PIN_TABLE) $(SYNTH_NETLIST_FILES) $(SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS))
$(PNR_DIR)/2_1_floorplan.odb: $(PNR_DIR)/2_1_floorplan.inputs
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_2_scan.inputs: flow/scan_swap.tcl $(STAGE_TCL) $(PNR_DIR)/2_1_floorplan.odb FORCE
	$(call stage_inputs,$(KIT_SETTINGS))
$(PNR_DIR)/2_2_scan.odb: $(PNR_DIR)/2_2_scan.inputs
	$(call run_stage,2_2_scan,flow/scan_swap.tcl)

$(PNR_DIR)/2_3_pdn.inputs: flow/pdn.tcl $(STAGE_TCL) $(PNR_DIR)/2_2_scan.odb FORCE
	$(call stage_inputs,$(KIT_SETTINGS))
$(PNR_DIR)/2_3_pdn.odb: $(PNR_DIR)/2_3_pdn.inputs
	$(call run_stage,2_3_pdn,flow/pdn.tcl)

$(PNR_DIR)/3_1_global.inputs: flow/place_global.tcl flow/capture_place.tcl flow/spares.tcl $(STAGE_TCL) $(PNR_DIR)/2_3_pdn.odb $(SDC_FILE) \
    FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(GLOBAL_PLACE_SETTINGS))
$(PNR_DIR)/3_1_global.odb: $(PNR_DIR)/3_1_global.inputs
	$(call run_stage,3_1_global,flow/place_global.tcl)

$(PNR_DIR)/3_place.inputs: flow/place_detail.tcl $(STAGE_TCL) $(PNR_DIR)/3_1_global.odb $(SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(PLACE_SETTINGS))
$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.inputs
	$(call run_stage,3_place,flow/place_detail.tcl)

$(PNR_DIR)/4_1_cts.inputs: flow/cts.tcl flow/clock_gates.tcl $(STAGE_TCL) $(PNR_DIR)/3_place.odb $(SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(CTS_SETTINGS))
$(PNR_DIR)/4_1_cts.odb: $(PNR_DIR)/4_1_cts.inputs
	$(call run_stage,4_1_cts,flow/cts.tcl)

$(PNR_DIR)/4_cts.inputs: flow/cts_repair.tcl $(STAGE_TCL) $(PNR_DIR)/4_1_cts.odb $(SDC_FILE) \
    $(SHIFT_SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(CTS_REPAIR_SETTINGS))
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.inputs
	$(call run_stage,4_cts,flow/cts_repair.tcl)

$(PNR_DIR)/5_1_grt.inputs: flow/route_global.tcl $(STAGE_TCL) $(PNR_DIR)/4_cts.odb $(SDC_FILE) \
    $(SHIFT_SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(GLOBAL_ROUTE_SETTINGS))
$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/5_1_grt.inputs
	$(call run_stage,5_1_grt,flow/route_global.tcl)

$(PNR_DIR)/5_2_route.inputs: flow/route_detail.tcl $(STAGE_TCL) $(PNR_DIR)/5_1_grt.odb $(SDC_FILE) \
    $(SHIFT_SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(DETAIL_ROUTE_SETTINGS))
$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_2_route.inputs
	$(call run_stage,5_2_route,flow/route_detail.tcl)

$(PNR_DIR)/5_3_clock.inputs: flow/clock_repair.tcl $(STAGE_TCL) $(PNR_DIR)/5_2_route.odb $(SDC_FILE) \
    $(SHIFT_SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(CLOCK_REPAIR_SETTINGS))
$(PNR_DIR)/5_3_clock.odb: $(PNR_DIR)/5_3_clock.inputs
	$(call run_stage,5_3_clock,flow/clock_repair.tcl)

$(PNR_DIR)/5_3_eco.inputs: flow/eco.tcl flow/reset_eco_bounds.tcl flow/hold_trim.tcl $(STAGE_TCL) $(PNR_DIR)/5_3_clock.odb $(SDC_FILE) \
    $(SHIFT_SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(ECO_SETTINGS))
$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_3_eco.inputs
	$(call run_stage,5_3_eco,flow/eco.tcl)

$(PNR_DIR)/6_1_fill.inputs: flow/fill.tcl $(STAGE_TCL) $(PNR_DIR)/5_3_eco.odb $(SDC_FILE) \
    $(SHIFT_SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(FILL_SETTINGS))
$(PNR_DIR)/6_1_fill.odb: $(PNR_DIR)/6_1_fill.inputs
	$(call run_stage,6_1_fill,flow/fill.tcl)

$(PNR_DIR)/6_final.inputs: flow/final.tcl flow/spare_access.tcl tools/router_access.tcl $(STAGE_TCL) $(PNR_DIR)/6_1_fill.odb $(SDC_FILE) \
    $(SHIFT_SDC_FILE) FORCE
	$(call stage_inputs,$(KIT_SETTINGS) $(FINAL_SETTINGS))
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.inputs
	$(call run_stage,6_final,flow/final.tcl)

$(PNR_DIR)/6_final.gds.inputs: flow/merge_gds.py $(PNR_DIR)/6_final.odb FORCE
	$(call stage_inputs,$(GDS_SETTINGS))
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.gds.inputs
	@echo "layout: 6_final.gds"
	@python3 flow/merge_gds.py $(PNR_DIR)/6_final.def $@ > $(PNR_DIR)/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/6_final_gds.log; exit 1; }

# The picture is drawn by OpenROAD from the DEF, since the router draws none and OpenROAD can't read
# the router's database.
$(PNR_DIR)/place.png: $(PNR_DIR)/3_place.odb flow/image.tcl
	IMAGE_DEF=$(PNR_DIR)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(PNR_DIR)/place_image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/place_image.log; exit 1; }

early_place: $(PNR_DIR)/3_place.odb
	signoff run signoff/scaler.toml --early $(PNR_DIR)/3_place.def --out build/signoff_early_place

# ---------------------------------------------------------------------------
# own checks, hand-off views, sign-off and continuous integration

include scripts/sim.mk
include scripts/layout.mk
include scripts/handoff.mk
include scripts/releases.mk
include scripts/eco.mk
include scripts/masks.mk
include scripts/speed.mk
include scripts/project.mk
