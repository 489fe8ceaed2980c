# Global routing, repair on routed estimates, filler cells

source [file join [file dirname [info script]] load.tcl]
open_stage 4_cts propagated

# Metal2 is the crowded layer at the pins, so it gets the largest share held back; the upper layers
# keep most of their tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/5_1_congestion.rpt

# timing repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental

# clock drivers on routed estimates
# A few drivers of the tree come out of global routing with far slower edges than the tree builder
# aimed at, and their registers then arrive late. Each such driver is taken one size up.
proc upsize_slow_clock_drivers {limit} {
    set larger [dict create]
    foreach kind {buf inv} {
        set sizes {1 2 4 8 16}
        for {set index 0} {$index < 4} {incr index} {
            dict set larger sg13g2_${kind}_[lindex $sizes $index] sg13g2_${kind}_[lindex $sizes $index+1]
        }
    }
    set count 0
    foreach inst [get_cells -quiet {clkbuf* clkload*}] {
        set master [get_property $inst ref_name]
        if {![dict exists $larger $master]} {
            continue
        }
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[get_property $output slew_max] > $limit} {
            replace_cell $inst [dict get $larger $master]
            incr count
        }
    }
    return $count
}

# scan_en's case analysis is lifted meanwhile, which opens the spare flops' gate, so that the spare
# branch is seen too.
unset_case_analysis [get_ports scan_en]
for {set pass 1} {$pass <= 2} {incr pass} {
    set count [upsize_slow_clock_drivers $::env(CLOCK_DRIVER_SLEW)]
    puts "route_global: $count clock drivers over $::env(CLOCK_DRIVER_SLEW) ns taken one size up"
    estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports scan_en]
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# A net that the repair rerouted round an SRAM can break its slew limit, and the placer puts a few
# nets across the SRAM rows to begin with, so the electrical repair runs once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental

# Filler cells go in before detailed routing, which then sees the rows whole. The kit's decap cells
# stay out because they break the Metal1 spacing rule beside some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_1_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/5_1_grt_summary.rpt
report_worst_slack -min -digits 3 >> $reports/5_1_grt_summary.rpt
report_tns -digits 3 >> $reports/5_1_grt_summary.rpt
report_design_area >> $reports/5_1_grt_summary.rpt
