# Reset assertion at the port flops
#
# host_ready, gram_rd_en, gram_wr_en, sd_valid and sd_line fall through their flops' clear-to-Q arcs at
# the reset edge, and this timer leaves those arcs untimed. So the assertion is bounded at the five
# clear pins instead, from the synchronizer's clock pin: the port's budget from that pin, less 0.55 ns
# for the clear-to-Q arc and the output buffer. make reset_outputs times the whole path with the arcs
# turned on. The budgets from the synchronizer are 7.0 ns less the output delay, the 0.24 ns setup
# uncertainty and about 0.14 ns by which the synchronizer's clock trails the mean arrival.
set reset_sync [get_cells u_reset_sync.in_reset*]

# GRAM: 7.0 - 5.2 - 0.38 - 0.55 = 0.87 ns
set_max_delay 0.8 -ignore_clock_latency -from $reset_sync \
    -fall_to [get_pins {u_gram_if.gram_rd_en*/RESET_B u_gram_if.gram_wr_en*/RESET_B}]

# source-driver bus: 7.0 - 3.6 - 0.38 - 0.55 = 2.47 ns
set_max_delay 2.4 -ignore_clock_latency -from $reset_sync \
    -fall_to [get_pins {u_out_merge.sd_valid*/RESET_B u_out_merge.sd_line*/RESET_B}]

# host stream: 7.0 - 3.2 - 0.38 - 0.55 = 2.87 ns
set_max_delay 2.7 -ignore_clock_latency -from $reset_sync -fall_to [get_pins u_host_fmt.host_ready*/RESET_B]
