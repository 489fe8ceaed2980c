# Scaler block, release 2.2: the metal-only ECO on the routed database of release 2.1
include = "signoff/scaler.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/scaler.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/scaler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/scaler_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = false

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# resets and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, taken through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.commit_req"]
reason = "commit request into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.commit_ack", "u_lbuf_ctrl.underrun", "u_lbuf_ctrl.scanning"]
reason = "acknowledge and status back into the hclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.ctrl_enable", "u_ahb_regs.ctrl_blank", "u_ahb_regs.width_eighths", "u_ahb_regs.height_halves", "u_ahb_regs.lowres_base", "u_ahb_regs.lowres_stride", "u_ahb_regs.edge_shift", "u_ahb_regs.g_coef[*].value", "u_ahb_regs.g_region[*].base", "u_ahb_regs.g_region[*].enable", "u_ahb_regs.g_region[*].native", "u_ahb_regs.g_region[*].stride", "u_ahb_regs.g_region[*].x_end", "u_ahb_regs.g_region[*].x_start", "u_ahb_regs.g_region[*].y_end", "u_ahb_regs.g_region[*].y_start"]
to = ["u_cfg_sync.enable", "u_cfg_sync.blank", "u_cfg_sync.width_eighths", "u_cfg_sync.height_halves", "u_cfg_sync.lowres_base", "u_cfg_sync.lowres_stride", "u_cfg_sync.edge_shift", "u_cfg_sync.g_coef[*].value", "u_cfg_sync.g_region[*].value"]
reason = "the staged set is held while the request or the synchronized acknowledge is high, and the clk side copies it only in a cycle where the synchronized request is high"

# spare pixel bits and the transfer kind's low bit
[[allow]]
what = "unread_input"
names = ["gram_rd_data[60]", "gram_rd_data[61]", "gram_rd_data[62]", "gram_rd_data[63]", "gram_rd_data[124]", "gram_rd_data[125]", "gram_rd_data[126]", "gram_rd_data[127]"]
reason = "bits 63 to 60 of each GRAM half-word are spare and ignored on read"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] decides whether a transfer is taken"

# Release 2.1's goals (clock skew, power, setup margin) are in the limits and hold here too.

# ECO bounds
# Nothing is added, removed, resized or moved. The spares' input and output pins move from their tie
# nets to the patch's nets, and only those nets and the ties are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch is 6 gates with 20 pins and one cut pin. At most one net changes at each of those pins,
# beside the cut pin's old net and the island's 3 tie nets.
[[goal]]
figure = "nets_rerouted"
max = 24

# base layers of release 2.1
# The change is carried by Metal1 to Metal3 with Via1 and Via2, so Via3 and every layer above it keep
# each shape, fill included.
[frozen]
start = "build/pnr/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on spare gates, routed on Metal1 to Metal3"

# faults in the lines that the RTL patch adds
[[fault]]
patch = "eco/faults/unmapped_edge_6_7.patch"
build = "make eco_src"
fails = "bench"

[[fault]]
patch = "eco/faults/unmapped_edge_15_16.patch"
build = "make eco_src"
fails = "bench"

[[fault]]
patch = "eco/faults/unmapped_edge_31_32.patch"
build = "make eco_src"
fails = "bench"

[[fault]]
patch = "eco/faults/unmapped_edge_63_64.patch"
build = "make eco_src"
fails = "bench"

[[fault]]
patch = "eco/faults/unmapped_edge_127_128.patch"
build = "make eco_src"
fails = "bench"

[[fault]]
patch = "eco/faults/unmapped_edge_1023.patch"
build = "make eco_src"
fails = "bench"

[[fault]]
patch = "eco/faults/unmapped_status_read.patch"
build = "make eco_src"
fails = "bench"

[[fault]]
patch = "eco/faults/unmapped_status_dropped.patch"
build = "make eco_src"
fails = "bench"
