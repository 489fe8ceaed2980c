# Simulation checks of the final netlist

SIM_DIR = $(BUILD_DIR)/simchk
SIM_NETLIST = $(PNR_DIR)/6_final.v
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SIM_KIT)/sg13g2_sram/verilog/$(LINE_BUFFER_MACRO).v

# The final netlist is written with the final database, so both checks follow that stage.
XCHECK_RTL_FILES ?= $(RTL_FILES)
.PHONY: scan_shift xcheck
scan_shift: $(PNR_DIR)/6_final.odb
	SIMULATE="$(SCAN_SHIFT_SIM)" MODELS="$(SIM_MODELS)" \
	    scripts/scan_shift/run.sh $(SIM_NETLIST) $(SIM_DIR)/scan_shift

xcheck: $(PNR_DIR)/6_final.odb
	SIMULATE="$(XCHECK_SIM)" MODELS="$(SIM_MODELS)" RTL_FILES="$(XCHECK_RTL_FILES)" \
	    scripts/xcheck/run.sh $(SIM_NETLIST) $(SIM_DIR)/xcheck

# The testbench, each run of its design file, in the simulator beside the sign-off command's Verilator
.PHONY: bench_sim
BENCH_DESIGN ?= design.json
bench_sim:
	SIMULATE="$(BENCH_SIM)" MODELS="$(SIM_MODELS)" scripts/bench_sim/run.sh $(BENCH_DESIGN) $(SIM_DIR)/bench

# The testbench again from a random start state of the block, which reaches the simulation-only step
# checks before the first reset
.PHONY: bench_random_start
bench_random_start:
	SIMULATE="$(BENCH_RANDOM_START_SIM)" MODELS="$(SIM_MODELS)" scripts/bench_sim/run.sh $(BENCH_DESIGN) $(SIM_DIR)/bench_random_start


# A commit kept through a reset of the clk domain that comes up to 11 cycles after its copy, and PENDING's
# fall, on the RTL, then a reset at every clk cycle from the copy to past PENDING's fall with STATUS read
# through it. The bad input is the RTL with bit 1 of the request's hold count read inverted (a mutant that
# the bench lets pass), on which the check must fail.
COMMIT_HOLD_RTL_FILES ?= $(RTL_FILES)
.PHONY: commit_hold commit_hold_bad_input commit_hold_release_3.1
commit_hold:
	SIMULATE="$(COMMIT_HOLD_SIM)" MODELS="$(SIM_MODELS)" RTL_FILES="$(COMMIT_HOLD_RTL_FILES)" \
	    scripts/commit_hold/run.sh $(SIM_DIR)/commit_hold

commit_hold_bad_input:
	@rm -rf $(SIM_DIR)/commit_hold_bad_input && mkdir -p $(SIM_DIR)/commit_hold_bad_input/rtl
	@cp rtl/ahb_regs.sv $(SIM_DIR)/commit_hold_bad_input/rtl/
	@patch -s -d $(SIM_DIR)/commit_hold_bad_input -p1 < scripts/commit_hold/hold_count_inverted.patch
	@if SIMULATE="$(COMMIT_HOLD_SIM)" MODELS="$(SIM_MODELS)" \
	        RTL_FILES="$(subst rtl/ahb_regs.sv,$(SIM_DIR)/commit_hold_bad_input/rtl/ahb_regs.sv,$(RTL_FILES))" \
	        scripts/commit_hold/run.sh $(SIM_DIR)/commit_hold_bad_input/run; then \
	    echo "commit_hold_bad_input: FAIL, the check passed the inverted hold count"; exit 1; \
	fi
	@grep -q '^shift .*PENDING fell' $(SIM_DIR)/commit_hold_bad_input/run/commit_hold.log \
	    || { echo "commit_hold_bad_input: FAIL, the check stopped for another reason"; exit 1; }
	@echo "commit_hold_bad_input: PASS, the check failed the inverted hold count"

# Release 3.1's register file, which loses the set to a reset 12 to 20 clk cycles after the copy: PENDING
# reads 1 in the reset and then falls with no frame start. The patch turns rtl/ahb_regs.sv into release
# 3.1's, and only the reset sweep may fail it.
COMMIT_HOLD_RELEASE_3.1_PATCH = scripts/commit_hold/release_3.1_request.patch
COMMIT_HOLD_RELEASE_3.1_DIR = $(SIM_DIR)/commit_hold_release_3.1

commit_hold_release_3.1:
	@test -f $(COMMIT_HOLD_RELEASE_3.1_PATCH) \
	    || { echo "commit_hold_release_3.1: FAIL, $(COMMIT_HOLD_RELEASE_3.1_PATCH) is missing"; exit 1; }
	@rm -rf $(COMMIT_HOLD_RELEASE_3.1_DIR) && mkdir -p $(COMMIT_HOLD_RELEASE_3.1_DIR)/rtl
	@cp rtl/ahb_regs.sv $(COMMIT_HOLD_RELEASE_3.1_DIR)/rtl/
	@patch -s -d $(COMMIT_HOLD_RELEASE_3.1_DIR) -p1 < $(COMMIT_HOLD_RELEASE_3.1_PATCH) \
	    || { echo "commit_hold_release_3.1: FAIL, the patch does not apply to rtl/ahb_regs.sv"; exit 1; }
	@if SIMULATE="$(COMMIT_HOLD_SIM)" MODELS="$(SIM_MODELS)" \
	        RTL_FILES="$(subst rtl/ahb_regs.sv,$(COMMIT_HOLD_RELEASE_3.1_DIR)/rtl/ahb_regs.sv,$(RTL_FILES))" \
	        scripts/commit_hold/run.sh $(COMMIT_HOLD_RELEASE_3.1_DIR)/run; then \
	    echo "commit_hold_release_3.1: FAIL, the check passed release 3.1's register file"; exit 1; \
	fi
	@grep -qE '^COMMIT_HOLD PASS: [0-9]+ cases' $(COMMIT_HOLD_RELEASE_3.1_DIR)/run/commit_hold.log \
	    && grep -q '^reset [0-9]* cycles, .*with no frame start' $(COMMIT_HOLD_RELEASE_3.1_DIR)/run/commit_hold.log \
	    || { echo "commit_hold_release_3.1: FAIL, the check stopped for another reason"; exit 1; }
	@echo "commit_hold_release_3.1: PASS, the check failed release 3.1's register file"
