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

