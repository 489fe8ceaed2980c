# Tool commands for synthesis and equivalence

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/scaler_func.sdc
SYNTH_DIR := $(BUILD_DIR)/synth

# synthesis
# Synthesis reruns when the checksums of its inputs change, as the layout stages do, not their dates.
$(SYNTH_DIR)/scaler.inputs: tools/synth.tcl $(SYNTH_SDC) design.json $(RTL_FILES) FORCE
	@mkdir -p $(SYNTH_DIR)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/scaler.v: $(SYNTH_DIR)/scaler.inputs
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/reports/summary.txt

# equivalence
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with the reference, the netlist copy and the stages one level below.
.PHONY: equiv
equiv: $(SYNTH_DIR)/eqcheck.json

$(SYNTH_DIR)/eqcheck.json: $(SYNTH_DIR)/scaler.v tools/eqcheck.yaml tools/remove_ports.py
	rm -rf $@ $(SYNTH_DIR)/golden $(SYNTH_DIR)/netlist
	mkdir -p $(SYNTH_DIR)/golden $(SYNTH_DIR)/netlist
	gatesyn ref --top scaler --lib $(STDCELL_LIB) --lib $(SRAM_LIB) --threads 3 --all-boxes --remove-port scan_out \
	    --findings $(SYNTH_DIR)/golden/findings.txt -o $(SYNTH_DIR)/golden/scaler.v $(RTL_FILES) \
	    > $(SYNTH_DIR)/golden/ref.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/golden/ref.log; exit 1; }
	python3 tools/remove_ports.py --top scaler --port scan_out $(SYNTH_DIR)/scaler.v $(SYNTH_DIR)/netlist/scaler.v
	sed -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' tools/eqcheck.yaml > $(SYNTH_DIR)/eqcheck.yaml
	cd "$$(realpath $(SYNTH_DIR))" && eqcheck --config eqcheck.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; rm -f eqcheck.json; exit 1; }
	grep -E 'Verdict' $(SYNTH_DIR)/eqcheck.out

# equivalence of the final layout's netlist
# The final netlist is proved equal to the synthesized one, which eqcheck has proved equal to the RTL, so
# the two proofs together cover the RTL. Against the RTL directly the same proof took 40 minutes, and
# against the synthesized netlist seconds. The scan chains are held off by scan_en = 0, and scan_out,
# which the layout rewires, leaves both sides.
EQ_FINAL_DIR := $(BUILD_DIR)/eqfinal

.PHONY: equiv_final
equiv_final: $(SYNTH_DIR)/eqcheck.json tools/eqcheck_final.yaml tools/remove_ports.py
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/golden $(EQ_FINAL_DIR)/netlist
	cp $(SYNTH_DIR)/netlist/scaler.v $(EQ_FINAL_DIR)/golden/scaler.v
	python3 tools/remove_ports.py --top scaler --port scan_out $(PNR_DIR)/6_final.v $(EQ_FINAL_DIR)/netlist/scaler.v
	sed -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' tools/eqcheck_final.yaml \
	    > $(EQ_FINAL_DIR)/eqcheck.yaml
	cd "$$(realpath $(EQ_FINAL_DIR))" && eqcheck --config eqcheck.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; rm -f eqcheck.json; exit 1; }
	grep -E 'Verdict' $(EQ_FINAL_DIR)/eqcheck.out

# layout
# Each stage script runs in a session of its own, on three threads at most.
PNR_THREADS ?= 3
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)

# simulation checks
# Four states from X and untimed, with the SRAM's functional model.
CHECK_SIM = poppy sim -nospecify +define+FUNCTIONAL --threads 3 --build-threads 3 --seed 1
SCAN_SHIFT_SIM = $(CHECK_SIM) --top scan_shift_tb
XCHECK_SIM = $(CHECK_SIM) --top xcheck_tb
COMMIT_HOLD_SIM = $(CHECK_SIM) --timescale 1ns/1ps --top commit_hold_tb
BENCH_SIM = $(CHECK_SIM) --timescale 1ns/1ps --top scaler_tb
# The same runs with the block's flops drawn at random, two-state, before the first reset
BENCH_RANDOM_START_SIM = $(BENCH_SIM) --two-state=random:5 --two-state-module scaler

# hand-off read-back
# The timer's warnings that the read-back lets pass. STA-9716 is scan_out without arcs in the functional
# Liberty views, which the read-back also checks by name. STA-1556 is a session with two modes telling
# that commands without a scene take the first one.
export HANDOFF_ALLOWED_WARNINGS = STA-9716 STA-1556

# synthesis of the ECO's patched copy
# The same script as the release on the sources that make eco_src patched. Their list is read from the
# patched design list when the rule runs, since the copy is made by then.
ECO_SYNTH_DIR := $(BUILD_DIR)/eco/synth
ECO_SYNTH_SDC := $(BUILD_DIR)/eco/src/constraints/scaler_func.sdc
ECO_RTL_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(BUILD_DIR)/eco/src/design.json"))["files"]))')

$(ECO_SYNTH_DIR)/scaler.inputs: tools/synth.tcl eco_src FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	@md5sum tools/synth.tcl $(ECO_SYNTH_SDC) $(BUILD_DIR)/eco/src/design.json $(ECO_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/scaler.v: $(ECO_SYNTH_DIR)/scaler.inputs
	rm -rf $@ $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_SYNTH_SDC) \
	    $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-6]' $(ECO_SYNTH_DIR)/synth.log || true
	cat $(ECO_SYNTH_DIR)/reports/summary.txt

.PHONY: eco_synth
eco_synth: $(ECO_SYNTH_DIR)/scaler.v

# equivalence of the ECO
# The patched RTL against its synthesized netlist, and the ECO's final netlist against that netlist, as
# for the release. The final proof is what shows that the spare gates give exactly the patched design.
ECO_EQ_DIR := $(BUILD_DIR)/eco/eqcheck
ECO_EQ_FINAL_DIR := $(BUILD_DIR)/eco/eqfinal
ECO_FINAL_NETLIST := $(BUILD_DIR)/eco/pnr/6_final.v

.PHONY: eco_equiv eco_equiv_final
eco_equiv: $(ECO_EQ_DIR)/eqcheck.json

$(ECO_EQ_DIR)/eqcheck.json: $(ECO_SYNTH_DIR)/scaler.v tools/eqcheck.yaml tools/remove_ports.py
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/golden $(ECO_EQ_DIR)/netlist
	gatesyn ref --top scaler --lib $(STDCELL_LIB) --lib $(SRAM_LIB) --threads 3 --all-boxes --remove-port scan_out \
	    --findings $(ECO_EQ_DIR)/golden/findings.txt -o $(ECO_EQ_DIR)/golden/scaler.v $(ECO_RTL_FILES) \
	    > $(ECO_EQ_DIR)/golden/ref.log 2>&1 || { tail -n 40 $(ECO_EQ_DIR)/golden/ref.log; exit 1; }
	python3 tools/remove_ports.py --top scaler --port scan_out $(ECO_SYNTH_DIR)/scaler.v $(ECO_EQ_DIR)/netlist/scaler.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/stages
	sed -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' tools/eqcheck.yaml > $(ECO_EQ_DIR)/eqcheck.yaml
	cd "$$(realpath $(ECO_EQ_DIR))" && eqcheck --config eqcheck.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; rm -f eqcheck.json; exit 1; }
	grep -E 'Verdict' $(ECO_EQ_DIR)/eqcheck.out

eco_equiv_final: $(ECO_EQ_DIR)/eqcheck.json tools/eqcheck_final.yaml tools/remove_ports.py
	rm -rf $(ECO_EQ_FINAL_DIR)
	mkdir -p $(ECO_EQ_FINAL_DIR)/golden $(ECO_EQ_FINAL_DIR)/netlist
	cp $(ECO_EQ_DIR)/netlist/scaler.v $(ECO_EQ_FINAL_DIR)/golden/scaler.v
	python3 tools/remove_ports.py --top scaler --port scan_out $(ECO_FINAL_NETLIST) \
	    $(ECO_EQ_FINAL_DIR)/netlist/scaler.v
	sed -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' tools/eqcheck_final.yaml \
	    > $(ECO_EQ_FINAL_DIR)/eqcheck.yaml
	cd "$$(realpath $(ECO_EQ_FINAL_DIR))" && eqcheck --config eqcheck.yaml > eqcheck.out 2>&1 \
	    || { tail -n 20 eqcheck.out; rm -f eqcheck.json; exit 1; }
	grep -E 'Verdict' $(ECO_EQ_FINAL_DIR)/eqcheck.out
