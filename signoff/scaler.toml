# Scaler block, release 3.0: implementation side of the sign-off configuration
include = "signoff/scaler.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/scaler.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scaler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scaler_shift.sdc"]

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
reason = "the staged set is held while the request is high, and the clk side copies it only in a cycle where the synchronized request is high and the acknowledge low; the request falls only while the acknowledge is high, and a write to the set takes two hclk cycles after that"

# spare pixel bits and the transfer kind's low bit
[[allow]]
what = "unread_input"
names = ["gram_rd_data[60]", "gram_rd_data[61]", "gram_rd_data[62]", "gram_rd_data[63]", "gram_rd_data[124]", "gram_rd_data[125]", "gram_rd_data[126]", "gram_rd_data[127]"]
reason = "bits 63 to 60 of each GRAM half-word are spare and ignored on read"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] decides whether a transfer is taken"

# Release 3.0's goals (throughput, latency, area, clock skew, power) are in the limits.

# outline and pins of release 2.0 (which are release 1.1's)
# make release_2.0 rebuilds its final DEF from its commit.
[frozen]
start = "build/releases/2.0/build/pnr/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the respin keeps the block's place in the chip"


# faults in the decode of release 2.2, which refuses transfers to unmapped words and writes to STATUS

[[fault]]
patch = "signoff/faults/unmapped_edge_6_7.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/unmapped_edge_15_16.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/unmapped_edge_31_32.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/unmapped_edge_63_64.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/unmapped_edge_127_128.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/unmapped_edge_1023.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/unmapped_status_read.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/unmapped_status_dropped.patch"
fails = "bench"
