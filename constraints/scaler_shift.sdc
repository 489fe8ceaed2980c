# Scan shift mode

# clocks
# Both clocks come from the tester at 25 MHz and in phase, so they are timed as related clocks. Each
# chain holds flops of one clock only.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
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
# test_mode is 1 in test: the reset synchronizer is bypassed and rst_n drives the clk domain's resets.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 while shifting: every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# clk domain ports
# rst_n reaches the clk domain's flops directly here, so it is timed as an input for recovery and removal.
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n host_valid host_cmd* host_data* gram_rd_data* tcon_*}]
set core_outputs [get_ports {host_ready gram_rd_en gram_rd_addr* gram_wr_* sd_*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# hclk domain ports
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# functional data inputs
# Every scan flop takes SCD while SCE is 1, so nothing is captured from its D pin in shift. The cell's
# hold check on D carries no condition on SCE and would otherwise be repaired here from register to
# register, hclk to clk among it, at a cost of about 1,750 hold cells in release 1.1. Setup to D stays
# timed, which bounds the crossings in this mode too, and paths from the ports keep their hold check
# like every port. Capture pulses one clock at a time, as the integration notes ask of the test
# program, and make scan_shift shifts every chain through the routed netlist with D pins moving.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops] > 0} {
    set_false_path -hold -from [all_registers -edge_triggered -clock_pins] \
        -to [get_pins -of_objects $scan_flops -filter "name == D"]
}

# scan chains
# A chain is stitched on either clock, so each scan port is timed against both.
set_input_delay {*}$core -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_input_delay {*}$fabric -max 10.0 -add_delay [get_ports scan_in*]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_output_delay {*}$fabric -max 10.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_out*]
