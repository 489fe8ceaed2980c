# Functional mode

# clocks
create_clock -name clk -period 7.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.24 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# The flow reads this file again once the tree is built, and the port budgets below then count from the
# propagated clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# test_mode is 0 in function: the reset synchronizer is in the path and its bypass mux is held.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in function: scan muxes take functional data, clock gates follow their enables and
# scan_out is 0.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only the scan muxes, which scan_en deselects here, so it is held rather than left untimed.
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# GRAM port
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 5.2 [get_ports gram_rd_data*]
set_input_delay {*}$core -min 0.0 [get_ports gram_rd_data*]
set_output_delay {*}$core -max 5.2 [get_ports {gram_rd_en gram_rd_addr* gram_wr_*}]
set_output_delay {*}$core -min 0.0 [get_ports {gram_rd_en gram_rd_addr* gram_wr_*}]

# timing controller and source-driver bus
set_input_delay {*}$core -max 3.6 [get_ports tcon_*]
set_input_delay {*}$core -min 0.0 [get_ports tcon_*]
set_output_delay {*}$core -max 3.6 [get_ports sd_*]
set_output_delay {*}$core -min 0.0 [get_ports sd_*]

# host stream
set_input_delay {*}$core -max 3.2 [get_ports {host_valid host_cmd* host_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {host_valid host_cmd* host_data*}]
set_output_delay {*}$core -max 3.2 [get_ports host_ready]
set_output_delay {*}$core -min 0.0 [get_ports host_ready]

# AHB-Lite slave
# hresetn is released on an hclk edge and the slave uses it directly, so it is timed as a bus input.
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric -min 0.0 [get_ports {hreadyout hresp hrdata*}]

# clk domain reset
# rst_n has no clock. It reaches the first flops of u_reset_sync, and the clears of the register file's
# reset synchronizer on hclk, through which it stops the commit request's release. Its paths are bounded
# to one clk period, because the clk domain enters reset two clk edges after rst_n falls and a release
# that goes ahead must come before that. It has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings from hclk to clk
# The commit request enters a two-flop synchronizer. Its wire is bounded to one clk period so that the
# second stage sees a settled value, and hold means nothing between the two clocks.
set request_sync [get_cells {u_cfg_sync.u_req_sync.meta*}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# The staged set is a qualified crossing: it holds still while the request is up, and the clk domain
# copies it only while the synchronized request is up and the acknowledge is down. It gets the same
# one-period bound.
set active_set [get_cells {
    u_cfg_sync.enable* u_cfg_sync.blank* u_cfg_sync.width_eighths* u_cfg_sync.height_halves* u_cfg_sync.lowres_*
    u_cfg_sync.edge_shift* u_cfg_sync.g_coef*.value* u_cfg_sync.g_region*.value*
}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to $active_set
set_false_path -hold -from [get_clocks hclk] -to $active_set

# crossings from clk to hclk
# The acknowledge and the underrun and scanning flags enter two-flop synchronizers, bounded like the
# request.
set status_sync [get_cells {u_ahb_regs.u_ack_sync.meta* u_ahb_regs.u_status_sync.meta*}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $status_sync
set_false_path -hold -from [get_clocks clk] -to $status_sync
