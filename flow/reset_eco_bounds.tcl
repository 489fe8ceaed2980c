# Reset assertion through the port flops' outputs, for the routed repair
#
# The flops of the five outputs that fall at the reset edge are placed with their logic, and
# sd_valid's and sd_line's lie about 1 mm from their pins. On a clock edge their output wires meet
# the port budgets with room to spare, so the repair leaves them thin, but at the reset edge the
# outputs come through the same wires after the reset branch and the clear-to-Q arc. The routed repair
# therefore also bounds each output from its flop's clock pin to 0.8 ns, the clock-to-Q arc and a
# short output stage. A bound to a port counts the port's output delay in, so that is added. make
# reset_outputs times the whole path.
set reset_port_flops {u_gram_if.gram_rd_en* u_gram_if.gram_wr_en* u_out_merge.sd_valid* u_out_merge.sd_line* \
    u_host_fmt.host_ready*}
foreach {ports output_delay} {{gram_rd_en gram_wr_en} 5.2 {sd_valid sd_line} 3.6 host_ready 3.2} {
    set_max_delay [expr {$output_delay + 0.8}] -ignore_clock_latency -from [get_cells $reset_port_flops] \
        -to [get_ports $ports]
}
