# Metal-only ECO on the routed database of the release

# The change
# A change is a folder named by ECO_CHANGE that holds its patches to the sources (*.patch) and its
# spare-gate list (*_gates.tcl). Release 2.2's change is kept in eco/example_2.2 as the example, and its
# patches apply to release 2.1's sources only.
ECO_CHANGE ?=
ECO_CONFIG ?= signoff/scaler_eco.toml
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard $(addsuffix /*.patch,$(ECO_CHANGE))))
ECO_GATES := $(wildcard $(addsuffix /*_gates.tcl,$(ECO_CHANGE)))

# No ECO target runs without a change, and none is a prerequisite of ci or signoff.
ECO_GOALS := eco_src eco_function eco_synth eco_equiv eco_equiv_final eco_patch eco_route eco_layout eco_frozen \
    eco_timing eco_own_checks eco_handoff eco_picture
ifneq ($(filter $(ECO_GOALS) $(ECO_DIR)/%,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_CHANGE)),)
$(error no ECO change is named. Name the folder of its patches and gate list, as in make eco_layout ECO_CHANGE=eco/<change>)
endif
ifeq ($(ECO_PATCHES),)
$(error the ECO change $(ECO_CHANGE) holds no patch (*.patch))
endif
ifneq ($(words $(ECO_GATES)),1)
$(error the ECO change $(ECO_CHANGE) must hold one gate list (*_gates.tcl), not $(words $(ECO_GATES)))
endif
ifneq ($(filter eco_function eco_frozen,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_CONFIG)),)
$(error the ECO's sign-off configuration $(ECO_CONFIG) is missing, which each change writes for itself)
endif
endif
endif

# patched copy
# The sources are copied and patched in a scratch folder, and only files whose content changed are
# copied on, so that the stages behind them rerun by content. The patches are applied in the order of
# their names. The scratch folder is the make process's own, since two jobs may patch at once.
.PHONY: eco_src
eco_src:
	@scratch=$(ECO_DIR)/src.new.$$$$; rm -rf $$scratch; mkdir -p $$scratch; \
	cp -r rtl model tb constraints design.json $$scratch/; \
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $$scratch < $$patch || { echo "eco: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done; \
	find $$scratch -name '*.orig' -delete; \
	mkdir -p $(ECO_SRC); \
	rsync -rc --delete $$scratch/ $(ECO_SRC)/; \
	rm -rf $$scratch
	@echo "eco: $(ECO_SRC) patched with $(ECO_PATCHES)"

# Bench, coverage and mutants need only the sources. The ECO's faults run in the whole sign-off run of
# its configuration, which each change writes for its patched copy and layout.
.PHONY: eco_function
eco_function: eco_src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_eco_function

# layout
# The ECO starts from the release's final database, fill included, and changes metal only: the patch's
# gates go onto spares of one island, the changed nets are routed on Metal2 and Metal3 with every
# other wire held, the routes are spliced into the patched DEF, and the fill on Metal1 to Metal3 is
# made again over the area of the change. The release's final stage then runs on the ECO's folder.
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/6_final.odb
ECO_SDC := $(ECO_SRC)/constraints/scaler_func.sdc
ECO_SHIFT_SDC := $(ECO_SRC)/constraints/scaler_shift.sdc
# Spares whose pins the router can't reach are left out by name. Release 2.2 left out spare_17_0_inv_1,
# whose output lies under release 2.1's Metal2 wires without an access point.
export ECO_SKIP_SPARES ?=
export ECO_TOP_LAYER = Metal3
export ECO_ROUTE_MARGIN = 20
ECO_FILL_LAYERS := Metal1 Metal2 Metal3

define eco_inputs
	@mkdir -p $(ECO_PNR_DIR)
	@{ md5sum $(filter-out FORCE eco_src,$^); $(foreach v,$(1),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco_stage
	@echo "eco: $(1)"
	@/usr/bin/time -f '$(1) %e s' -o $(ECO_PNR_DIR)/$(1).time env RESULTS_DIR=$(ECO_PNR_DIR) \
	    SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) ECO_RESULTS=$(ECO_PNR_DIR) ECO_START=$(ECO_START) \
	    ECO_GATES=$(ECO_GATES) ECO_FILL_CONFIG=$(ECO_PNR_DIR)/fill_low.json \
	    $(PNR) -log $(ECO_PNR_DIR)/$(1).log $(2) > /dev/null \
	    || { rm -f $(ECO_PNR_DIR)/$(3); tail -n 20 $(ECO_PNR_DIR)/$(1).log; exit 1; }
	@cat $(ECO_PNR_DIR)/$(1).time
endef

# The release nets that the patch reads must compute what the patch takes them for.
$(ECO_PNR_DIR)/decode_nets.txt: eco/decode_nets.py $(ECO_GATES) $(ECO_START)
	@mkdir -p $(ECO_PNR_DIR)
	python3 eco/decode_nets.py --netlist $(PNR_DIR)/6_final.v --lib $(STDCELL_LIB) --check $(ECO_GATES) > $@.new \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

$(ECO_PNR_DIR)/8_1_patch.inputs: eco/patch.tcl $(STAGE_TCL) $(ECO_GATES) $(ECO_START) $(ECO_PNR_DIR)/decode_nets.txt FORCE
	$(call eco_inputs,$(KIT_SETTINGS) ECO_SKIP_SPARES)
$(ECO_PNR_DIR)/8_1_patch.def: $(ECO_PNR_DIR)/8_1_patch.inputs
	$(call eco_stage,8_1_patch,eco/patch.tcl,8_1_patch.def)

$(ECO_PNR_DIR)/8_2_route.inputs: eco/route.tcl $(STAGE_TCL) $(ECO_PNR_DIR)/8_1_patch.def FORCE
	$(call eco_inputs,$(KIT_SETTINGS) MIN_ROUTING_LAYER ECO_TOP_LAYER ECO_ROUTE_MARGIN)
$(ECO_PNR_DIR)/8_2_route.def: $(ECO_PNR_DIR)/8_2_route.inputs
	$(call eco_stage,8_2_route,eco/route.tcl,8_2_route.def)

$(ECO_PNR_DIR)/8_3_splice.def: eco/splice.py $(ECO_PNR_DIR)/8_2_route.def
	python3 eco/splice.py $(ECO_PNR_DIR)/8_1_patch.def $(ECO_PNR_DIR)/8_2_route.def \
	    $(ECO_PNR_DIR)/8_1_patch_routes.txt $@.new && mv $@.new $@

$(ECO_PNR_DIR)/fill_low.json: eco/fill_rules.py $(FILL_CONFIG)
	@mkdir -p $(ECO_PNR_DIR)
	python3 eco/fill_rules.py $(FILL_CONFIG) $@ $(ECO_FILL_LAYERS)

$(ECO_PNR_DIR)/6_1_fill.inputs: eco/fill.tcl $(STAGE_TCL) $(ECO_PNR_DIR)/8_3_splice.def $(ECO_PNR_DIR)/fill_low.json FORCE
	$(call eco_inputs,$(KIT_SETTINGS))
$(ECO_PNR_DIR)/6_1_fill.odb: $(ECO_PNR_DIR)/6_1_fill.inputs
	$(call eco_stage,8_4_fill,eco/fill.tcl,6_1_fill.odb)

$(ECO_PNR_DIR)/6_final.inputs: flow/final.tcl flow/spare_access.tcl tools/router_access.tcl $(STAGE_TCL) $(ECO_PNR_DIR)/6_1_fill.odb eco_src FORCE
	$(call eco_inputs,$(KIT_SETTINGS) $(FINAL_SETTINGS))
$(ECO_PNR_DIR)/6_final.odb: $(ECO_PNR_DIR)/6_final.inputs
	$(call eco_stage,6_final,flow/final.tcl,6_final.odb)

$(ECO_PNR_DIR)/6_final.gds.inputs: flow/merge_gds.py $(ECO_PNR_DIR)/6_final.odb FORCE
	$(call eco_inputs,$(GDS_SETTINGS))
$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.gds.inputs
	@echo "eco: 6_final.gds"
	@python3 flow/merge_gds.py $(ECO_PNR_DIR)/6_final.def $@ > $(ECO_PNR_DIR)/6_final_gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(ECO_PNR_DIR)/6_final_gds.log; exit 1; }

.PHONY: eco_patch eco_route eco_layout eco_frozen
eco_patch: $(ECO_PNR_DIR)/8_1_patch.def
eco_route: $(ECO_PNR_DIR)/8_3_splice.def
eco_layout: $(ECO_PNR_DIR)/6_final.gds

# The ECO's layout against the release's: nothing but Metal1 to Metal3 and their vias may change.
eco_frozen: $(ECO_PNR_DIR)/6_final.gds
	signoff run $(ECO_CONFIG) --only frozen --out $(BUILD_DIR)/signoff_eco_frozen

# Slack before and after the ECO at the registers that eco/timing.tcl names
.PHONY: eco_timing
eco_timing: $(ECO_PNR_DIR)/6_final.odb
	TIMING_DESIGN=$(PNR_DIR)/6_final.odb TIMING_SPEF=$(PNR_DIR)/6_final.spef \
	    TIMING_REPORT=$(ECO_PNR_DIR)/reports/timing_before.rpt $(PNR) eco/timing.tcl > $(ECO_PNR_DIR)/timing_before.log 2>&1
	env RESULTS_DIR=$(ECO_PNR_DIR) SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) \
	    TIMING_DESIGN=$(ECO_PNR_DIR)/6_final.odb TIMING_SPEF=$(ECO_PNR_DIR)/6_final.spef \
	    TIMING_REPORT=$(ECO_PNR_DIR)/reports/timing_after.rpt $(PNR) eco/timing.tcl > $(ECO_PNR_DIR)/timing_after.log 2>&1
	paste $(ECO_PNR_DIR)/reports/timing_before.rpt $(ECO_PNR_DIR)/reports/timing_after.rpt | cut -c 1-160

# own checks on the ECO's layout
# The release's checks run again with the ECO's netlist, layout, patched sources and folders of their
# own. Only the checks' own variables are set: RTL_FILES and SDC_FILE would make the release's
# synthesis and layout look out of date. The floorplan check keeps the release's scan database, which
# the ECO does not change.
ECO_RTL_FILES_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)
ECO_CHECK_SETTINGS = SIM_NETLIST=$(ECO_PNR_DIR)/6_final.v SIM_DIR=$(ECO_DIR)/simchk BENCH_DESIGN=$(ECO_SRC)/design.json \
    XCHECK_RTL_FILES="$(ECO_RTL_FILES_LIST)" LAYCHK_DIR=$(ECO_DIR)/laychk \
    PLACED_DESIGN=$(ECO_PNR_DIR)/6_final.odb ROUTED_DESIGN=$(ECO_PNR_DIR)/6_final.odb \
    ROUTED_SPEF=$(ECO_PNR_DIR)/6_final.spef FINAL_GDS=$(ECO_PNR_DIR)/6_final.gds

.PHONY: eco_own_checks eco_handoff
eco_own_checks: $(ECO_PNR_DIR)/6_final.gds eco_src
	$(MAKE) -k bench_random_start scan_shift xcheck stage_slack tm2_check layout_figures clock_tree clock_skew \
	    floorplan_check $(ECO_CHECK_SETTINGS)
	$(MAKE) eco_handoff

# hand-off
# The ECO's views with its mask list, in a folder of their own beside the release's
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

eco_handoff: $(ECO_PNR_DIR)/6_final.gds mask_list
	$(MAKE) handoff_views HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_LAYOUT=$(ECO_PNR_DIR)/6_final \
	    HANDOFF_SDC_FILE=$(ECO_SDC)
	cp $(MASK_LIST_OUT) $(ECO_HANDOFF_DIR)/mask_list.txt
	@echo "eco_handoff: wrote $(ECO_HANDOFF_DIR)/mask_list.txt"

# Pictures of the ECO: the whole block for the README, and the area of the change with the changed
# nets highlighted (the display controls need the GUI, which runs offscreen).
.PHONY: eco_picture
eco_picture: $(ECO_PNR_DIR)/6_final.odb eco/image.tcl
	IMAGE_DEF=$(ECO_PNR_DIR)/6_final.def IMAGE_FILE=$(ECO_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(ECO_DIR)/final_image.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/final_image.log; exit 1; }
	convert $(ECO_DIR)/final.png -resize 720x -colors 64 PNG8:runs/layout.png
	IMAGE_DEF=$(ECO_PNR_DIR)/6_final.def IMAGE_FILE=$(ECO_DIR)/change.png \
	    IMAGE_AREA="$$(cat $(ECO_PNR_DIR)/8_2_route_area.txt)" \
	    IMAGE_NETS="$$(awk 'NR > 1 {print $$1}' $(ECO_PNR_DIR)/8_1_patch_nets.tsv)" QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -exit eco/image.tcl > $(ECO_DIR)/change_image.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/change_image.log; exit 1; }
	convert $(ECO_DIR)/change.png -resize 720x -colors 64 PNG8:runs/eco_$(notdir $(patsubst %/,%,$(ECO_CHANGE))).png
