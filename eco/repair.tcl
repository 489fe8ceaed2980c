# ECO: timing repair on extracted wires, with the release's cells held in place

source flow/load.tcl
read_db $::env(ECO_RESULTS)/7_2_route.odb
read_constraints propagated

set block [ord::get_db_block]
set reports $::env(ECO_RESULTS)/reports
file mkdir $reports

# Worst slack in ns of each scene on wires extracted anew, which timing reads only through a SPEF
proc worst_slacks {} {
    set spef $::env(ECO_RESULTS)/7_3_repair.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set slacks {}
    foreach scene {slow fast shift_slow shift_fast} {
        foreach delay {max min} {
            set worst {}
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                lappend worst [expr {[$path slack] * 1e9}]
            }
            lappend slacks [tcl::mathfunc::min {*}$worst]
        }
    }
    return $slacks
}

set before [worst_slacks]

# Locked cells are neither moved nor resized, so the repair works on the new cells and on buffers.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER)]

set after [worst_slacks]

drt::check_drc -output_file $reports/7_3_repair_drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set antenna_violations [check_antennas -report_file $reports/7_3_repair_antennas.rpt]

set report [open $reports/7_3_repair.rpt w]
puts $report [format "%-12s %13s %13s %13s %13s" "worst (ns)" "setup before" "setup after" \
    "hold before" "hold after"]
foreach scene {slow fast shift_slow shift_fast} {setup_before hold_before} $before {setup_after hold_after} $after {
    puts $report [format "%-12s %13.3f %13.3f %13.3f %13.3f" $scene $setup_before $setup_after \
        $hold_before $hold_after]
}
puts $report [format "%-22s %d" "router violations" $violations]
puts $report [format "%-22s %d" "antenna violations" $antenna_violations]
close $report
if {$violations + $antenna_violations > 0} {
    error "ECO repair left $violations router violations and $antenna_violations antenna violations"
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The release's fill and final stages go on from here under their own names.
write_db $::env(ECO_RESULTS)/5_3_eco.odb
