# Layout settings of scaler, by stage

# design and kit
# Views come from the flow platform's copy of the kit, which is the one that sign-off reads. Its
# technology LEF goes by a name of its own, since TECH_LEF is the kit's copy that synthesis reads.
export DESIGN_NAME = scaler
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export LINE_BUFFER_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export LAYOUT_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(LINE_BUFFER_MACRO).lef
# The SRAM's Liberty is the kit's own: the platform's copy gives the read data pins a load limit of
# 6.4e-14 pF, which no net meets and which holds up every repair that counts broken limits.
export SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_LIB_DIR)/$(LINE_BUFFER_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_LIB_DIR)/$(LINE_BUFFER_MACRO)_fast_1p32V_m55C.lib
# The typical corner is read only by the layout checks.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_LIB_DIR)/$(LINE_BUFFER_MACRO)_typ_1p20V_25C.lib
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                   $(PLATFORM_DIR)/gds/$(LINE_BUFFER_MACRO).gds
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Sign-off reads the nominal extraction with its capacitance scaled by corner, and each cut at the
# technology LEF's resistance in ohms.
export SLOW_RC_SCALE = 1.12
export FAST_RC_SCALE = 0.88
export VIA_RESISTANCE = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
export SYNTH_NETLIST_FILES ?= build/synth/scaler.v
export SDC_FILE ?= constraints/scaler_func.sdc
export SHIFT_SDC_FILE ?= constraints/scaler_shift.sdc
export RESULTS_DIR ?= build/pnr

# Clock gates without a test enable, latches, three-state drivers and the set-reset scan flop stay out,
# and so does sg13g2_dfrbp_2, which the platform bars.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 \
                        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                        sg13g2_ebufn_* sg13g2_einvn_*

# floorplan
# The outline is fixed at RTL freeze (lower left and upper right corners in um). It was sized then from
# the three settings after it, which no stage reads since.
export DIE_AREA = 0 0 2963.52 1481.76
export CORE_AREA = 13.44 15.12 2950.08 1466.64
export CORE_UTILIZATION = 62
export DIE_ASPECT_RATIO = 2
export CORE_MARGIN = 10
# Most of the fixed core, in percent, that the synthesized netlist may fill with its flops at their scan
# twins' area. The floorplan check fails above it.
export FLOORPLAN_MAX_UTILIZATION = 63.0
export PLACE_SITE = CoreSite
export NORTH_BAND = 150
export MACRO_PLACE_HALO = 8 8
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PIN_TABLE = flow/pins.tcl

# scan
export SCAN_CHAINS = 32
export SCAN_MAX_CHAIN_LENGTH = 1000
export SCAN_GATE_CELL = sg13g2_and2_1

# spare cells
# Islands on a grid of columns by rows over the core, each with the gates and scan flops below and
# the tie cells for their inputs. The spare flops share one clock gate, open only in scan shift.
export SPARE_ISLANDS = 8 4
export SPARE_GATES = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 \
                     sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1
export SPARE_FLOPS = 2
export SPARE_FLOP_CELL = sg13g2_sdfrbp_1
export SPARE_CLOCK_GATE_CELL = sg13g2_slgcp_1
export SPARE_TIE_LOW_CELL = sg13g2_tielo
export SPARE_TIE_HIGH_CELL = sg13g2_tiehi
# Liberty gives every output a fanout limit of 8, tie cells included.
export SPARE_TIE_FANOUT = 8

# placement
export PLACE_DENSITY = 0.70
export RESET_SYNC_REGION = 40
# flops whose clear pins take the reset's own branch (flow/place_global.tcl)
export RESET_PORT_FLOPS = u_gram_if.gram_rd_en* u_gram_if.gram_wr_en* u_out_merge.sd_valid* u_out_merge.sd_line* \
                          u_host_fmt.host_ready*
export RESET_PORT_MUX_CELL = sg13g2_mux2_2
export RESET_PORT_ROOT_CELL = sg13g2_inv_4
export RESET_CHAIN_CELL = sg13g2_buf_16
export RESET_CHAIN_STEP = 450
export PORT_BUFFER_CELL = sg13g2_buf_4
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# The SRAM's read takes 6.4 to 6.6 ns at the slow corner, so at 7.0 ns its clock pins are advanced
# further. The address and write data had 2.0 ns to spare at 1.2 ns of advance.
export SRAM_CLOCK_ADVANCE = 1.4
# Rows next to a pin edge that take the GRAM and SRAM read data's capture flops
export CAPTURE_ROWS = 4
export SETUP_SLACK_MARGIN = 0.35
export TNS_END_PERCENT = 100

# clock tree
# A clock gate's flops are shared among copies of it until each part spans at most this many um.
export CLOCK_GATE_SPAN = 500
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
# Longest way between two cells of the tree, in um, so that no clock net runs far on its own
export CTS_BUF_DISTANCE = 600
export CTS_MAX_SLEW = 0.12
export CTS_CAP_DERATE = 0.7
export CTS_WIRE_RC = 0.00066 0.000126
export CTS_ROOT_CELL = sg13g2_buf_16
export CTS_HCLK_DELAY_CELL = sg13g2_dlygate4sd1_1
export CTS_HCLK_LAG = 0.3
export HOLD_SLACK_MARGIN = 0.05
# The routed trees' repair: the skew that it aims at, and its most rounds
export CLOCK_REPAIR_SKEW = 0.12
export CLOCK_REPAIR_ROUNDS = 4

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MIN_CLOCK_ROUTING_LAYER = Metal4
export CLOCK_DRIVER_SLEW = 0.15
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# repair on the routed design
export ROUTED_SETUP_MARGIN = 0.35
export ROUTED_HOLD_MARGIN = 0.03
# Delay cells on paths under this setup slack are taken a size down while their hold paths keep the
# margin (flow/hold_trim.tcl).
export TRIM_SETUP_TARGET = 0.10
export TRIM_HOLD_MARGIN = 0.10

# fill
export FILL_CONFIG = $(PLATFORM_DIR)/fill.json
