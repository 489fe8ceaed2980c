# Scaler block: implementation side of the sign-off configuration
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
from = ["u_ahb_regs.staged_cfg"]
reason = "the staged set is held while the request or the synchronized acknowledge is high, and copied only when the synchronized request is high"
