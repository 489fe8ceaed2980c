# Clock trees

source [file join [file dirname [info script]] load.tcl]
open_stage 3_place
set_sram_clock_advance

# Gates whose flops lie far apart are split first, so that each gate's subtree stays short.
source [file join [file dirname [info script]] clock_gates.tcl]
split_clock_gates $::env(CLOCK_GATE_SPAN)
detailed_placement

# Clock nets are routed on Metal4 and Metal5 alone, so the tree is built for the mean of their wires.
set_clock_wire_rc {*}$::env(CTS_WIRE_RC)

# The ideal advance on the SRAM clock pins is built into the tree as skew, so their taps come that
# much ahead of the flops around them. The tree is built with the function alone loaded, because
# a second mode without that latency makes the builder drop it.
#
# The spare flops' clock gate is enabled by scan_en alone, so with scan_en held at 0 the function
# sees no clock behind it and the builder would leave the spare flops on one unbuffered net. scan_en's
# case analysis is lifted while the tree is built, which opens that gate and changes no other.
unset_case_analysis [get_ports scan_en]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_slew $::env(CTS_MAX_SLEW) \
    -sink_buffer_max_cap_derate $::env(CTS_CAP_DERATE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -latency_as_skew
set_case_analysis 0 [get_ports scan_en]

# hclk tree delay
# A tester runs both clocks in phase from one source, so data from hclk flops into clk flops must
# hold against the longer clk tree, with the two trees' derates on top. Delay cells at the hclk root
# bring its mean arrival a little past that of clk, which costs a few hold cells on the status flags
# going the other way instead of hold cells on every bit of the staged set.
proc mean_clock_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        # The spare flops read an infinite arrival, since their gate is shut in the function.
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    expr {$total / $count}
}

# The tree may hang several branches straight on the port, so one root buffer is put in first: the
# delay cells go behind it, and the port drives a buffer of its own as every port must.
estimate_parasitics -placement
set hclk_root [insert_buffer -net [get_nets -of_objects [get_ports hclk]] \
    -buffer_cell $::env(CTS_ROOT_CELL) -buffer_name hclk_root -net_name hclk_root]
set hclk_root_net [get_nets -of_objects [get_pins -of_objects $hclk_root -filter "direction == output"]]
set delay_cells 0
while {[mean_clock_arrival hclk] < [mean_clock_arrival clk] + $::env(CTS_HCLK_LAG)} {
    insert_buffer -net $hclk_root_net -buffer_cell $::env(CTS_HCLK_DELAY_CELL) \
        -buffer_name hclk_delay -net_name hclk_delay
    estimate_parasitics -placement
    incr delay_cells
}
puts [format "cts: %d delay cells on hclk, mean arrival hclk %.3f ns, clk %.3f ns" \
    $delay_cells [mean_clock_arrival hclk] [mean_clock_arrival clk]]
detailed_placement

write_db $::env(RESULTS_DIR)/4_1_cts.odb
