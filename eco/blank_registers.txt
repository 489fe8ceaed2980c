# Registers whose next state the BLANK patch changes. Their input cones are copied into the routed
# database. The ECO's final netlist is proved equal to the patched RTL's, so a register left out here
# fails that proof.
u_ahb_regs.ctrl_blank$*       # new staged bit
u_cfg_sync.blank$*            # new active bit
u_ahb_regs.hrdata[1]$*        # CTRL reads bit 1
u_out_merge.sd_data[*]$*      # black beats
