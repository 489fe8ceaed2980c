# Release 1.1: functional ECO on the routed database of release 1.0

ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/scaler_eco.toml

# patched copy
# The sources of release 1.0 are copied and patched in a scratch folder, and only files whose content
# changed are copied on, so that the stages behind them rerun by content.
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

.PHONY: eco_function
eco_function: eco_src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_eco_function

# layout
# The ECO starts from the release's routed and repaired database, before its metal fill. Its own
# stages patch, route and repair; the release's fill and final stages then run on its folder unchanged.
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/5_3_eco.odb
ECO_SDC := $(ECO_SRC)/constraints/scaler_func.sdc
ECO_LIBS := $(STDCELL_LIB) $(SRAM_LIB)
ECO_REGISTERS := eco/blank_registers.txt
ECO_TWINS := sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
export ECO_SETUP_MARGIN = 0.4

define eco_inputs
	@mkdir -p $(ECO_PNR_DIR)
	@{ md5sum $(filter-out FORCE eco_src,$^) $(ECO_SDC) $(SHIFT_SDC_FILE); $(foreach v,$(1),echo '$(v)=$($(v))';) } \
	    > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco_stage
	@echo "eco: $(1)"
	@/usr/bin/time -f '$(1) %e s' -o $(ECO_PNR_DIR)/$(1).time env RESULTS_DIR=$(ECO_PNR_DIR) \
	    SDC_FILE=$(ECO_SDC) ECO_RESULTS=$(ECO_PNR_DIR) ECO_START=$(ECO_START) $(PNR) -log $(ECO_PNR_DIR)/$(1).log $(2) > /dev/null \
	    || { rm -f $(ECO_PNR_DIR)/$(3); tail -n 20 $(ECO_PNR_DIR)/$(1).log; exit 1; }
	@cat $(ECO_PNR_DIR)/$(1).time
endef

$(ECO_PNR_DIR)/cones.inputs: eco/cones.py $(ECO_REGISTERS) $(ECO_SYNTH_DIR)/scaler.v $(PNR_DIR)/6_final.odb FORCE
	$(call eco_inputs,ECO_TWINS)
$(ECO_PNR_DIR)/cones.tcl: $(ECO_PNR_DIR)/cones.inputs
	python3 eco/cones.py --new $(ECO_SYNTH_DIR)/scaler.v --routed $(PNR_DIR)/6_final.v \
	    --registers $(ECO_REGISTERS) $(foreach lib,$(ECO_LIBS),--lib $(lib)) --scan-twins "$(ECO_TWINS)" \
	    --tcl $@ --report $(ECO_PNR_DIR)/cones.rpt

$(ECO_PNR_DIR)/7_1_patch.inputs: eco/patch.tcl flow/load.tcl $(ECO_PNR_DIR)/cones.tcl $(ECO_START) eco_src FORCE
	$(call eco_inputs,$(KIT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
	    ROUTING_LAYER_ADJUSTMENTS FILL_CELLS SLEW_MARGIN CAP_MARGIN ECO_SETUP_MARGIN)
$(ECO_PNR_DIR)/7_1_patch.odb: $(ECO_PNR_DIR)/7_1_patch.inputs
	$(call eco_stage,7_1_patch,eco/patch.tcl,7_1_patch.odb)

$(ECO_PNR_DIR)/7_2_route.inputs: eco/route.tcl flow/load.tcl $(ECO_PNR_DIR)/7_1_patch.odb FORCE
	$(call eco_inputs,$(KIT_SETTINGS) $(DETAIL_ROUTE_SETTINGS))
$(ECO_PNR_DIR)/7_2_route.odb: $(ECO_PNR_DIR)/7_2_route.inputs
	$(call eco_stage,7_2_route,eco/route.tcl,7_2_route.odb)

$(ECO_PNR_DIR)/5_3_eco.inputs: eco/repair.tcl flow/load.tcl $(ECO_PNR_DIR)/7_2_route.odb eco_src FORCE
	$(call eco_inputs,$(KIT_SETTINGS) $(ECO_SETTINGS))
$(ECO_PNR_DIR)/5_3_eco.odb: $(ECO_PNR_DIR)/5_3_eco.inputs
	$(call eco_stage,7_3_repair,eco/repair.tcl,5_3_eco.odb)

$(ECO_PNR_DIR)/6_1_fill.inputs: flow/fill.tcl flow/load.tcl $(ECO_PNR_DIR)/5_3_eco.odb FORCE
	$(call eco_inputs,$(KIT_SETTINGS) $(FILL_SETTINGS))
$(ECO_PNR_DIR)/6_1_fill.odb: $(ECO_PNR_DIR)/6_1_fill.inputs
	$(call eco_stage,6_1_fill,flow/fill.tcl,6_1_fill.odb)

$(ECO_PNR_DIR)/6_final.inputs: flow/final.tcl flow/load.tcl $(ECO_PNR_DIR)/6_1_fill.odb FORCE
	$(call eco_inputs,$(KIT_SETTINGS) $(FINAL_SETTINGS))
$(ECO_PNR_DIR)/6_final.odb: $(ECO_PNR_DIR)/6_final.inputs
	$(call eco_stage,6_final,flow/final.tcl,6_final.odb)

$(ECO_PNR_DIR)/6_final.gds.inputs: flow/merge_gds.py $(ECO_PNR_DIR)/6_final.odb FORCE
	$(call eco_inputs,$(GDS_SETTINGS))
$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.gds.inputs
	@echo "eco: 6_final.gds"
	@python3 flow/merge_gds.py $(ECO_PNR_DIR)/6_final.def $@ > $(ECO_PNR_DIR)/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR_DIR)/6_final_gds.log; exit 1; }

.PHONY: eco_patch eco_route eco_layout
eco_patch: $(ECO_PNR_DIR)/7_1_patch.odb
eco_route: $(ECO_PNR_DIR)/7_2_route.odb
eco_layout: $(ECO_PNR_DIR)/6_final.gds

# own checks on the ECO's layout
# The release's checks run again with the ECO's netlist, layout, patched sources and folders of its own.
# Only the checks' own variables are set: RTL_FILES and SDC_FILE would make the release's synthesis and
# layout look out of date.
ECO_CHECK_SETTINGS = SIM_NETLIST=$(ECO_PNR_DIR)/6_final.v SIM_DIR=$(ECO_DIR)/simchk \
    XCHECK_RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_SDC_FILE=$(ECO_SDC) LAYCHK_DIR=$(ECO_DIR)/laychk \
    PLACED_DESIGN=$(ECO_PNR_DIR)/6_final.odb ROUTED_DESIGN=$(ECO_PNR_DIR)/6_final.odb \
    ROUTED_SPEF=$(ECO_PNR_DIR)/6_final.spef FINAL_GDS=$(ECO_PNR_DIR)/6_final.gds \
    HANDOFF_LAYOUT=$(ECO_PNR_DIR)/6_final

.PHONY: eco_own_checks
eco_own_checks: $(ECO_PNR_DIR)/6_final.gds
	$(MAKE) -k scan_shift xcheck stage_slack tm2_check layout_figures floorplan_check handoff $(ECO_CHECK_SETTINGS)

# The committed [frozen] table lists the cells that the patch sweeps; it must match the ECO as built.
.PHONY: eco_frozen_list
eco_frozen_list: $(ECO_PNR_DIR)/7_1_patch.odb
	python3 eco/frozen_list.py $(ECO_PNR_DIR)/7_1_patch.rpt $(ECO_DIR)/scaler_eco_frozen.toml
	@cmp -s $(ECO_DIR)/scaler_eco_frozen.toml signoff/scaler_eco_frozen.toml \
	    || { diff signoff/scaler_eco_frozen.toml $(ECO_DIR)/scaler_eco_frozen.toml | head -n 20; \
	         echo "eco_frozen_list: FAIL, signoff/scaler_eco_frozen.toml is not the ECO's list"; exit 1; }
	@echo "eco_frozen_list: PASS"

# The README's picture of release 1.1, from the ECO's final DEF
.PHONY: eco_picture
eco_picture: $(ECO_PNR_DIR)/6_final.odb flow/image.tcl
	IMAGE_DEF=$(ECO_PNR_DIR)/6_final.def IMAGE_FILE=$(ECO_PNR_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(ECO_PNR_DIR)/final_image.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR_DIR)/final_image.log; exit 1; }
	convert $(ECO_PNR_DIR)/final.png -resize 720x -colors 64 PNG8:runs/layout.png
