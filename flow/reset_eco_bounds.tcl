# Reset assertion through the port flops' outputs, for the routed repair
#
# The flops of the five outputs that fall at the reset edge are placed with their logic, and
# sd_valid's and sd_line's lie about 1 mm from their pins. On a clock edge their output wires meet
# the port budgets with room to spare, so the repair leaves them thin, but at the reset edge the
# outputs come through the same wires after the reset branch and the clear-to-Q arc. The routed repair
# therefore also bounds each output from its flop's clock pin: the clock-to-Q arc and a short output
# stage. The bounds lie within the port budgets, and make reset_outputs times the whole path.
set_max_delay 0.8 -ignore_clock_latency \
    -from [get_cells {u_gram_if.gram_rd_en* u_gram_if.gram_wr_en* u_out_merge.sd_valid* u_out_merge.sd_line* u_host_fmt.host_ready*}] \
    -to [get_ports {gram_rd_en gram_wr_en sd_valid sd_line host_ready}]
