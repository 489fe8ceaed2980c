# ECO on the routed design

source [file join [file dirname [info script]] load.tcl]
open_stage 5_3_clock propagated

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# Worst slack in ns of each scene, on wires extracted anew, and the pins over their limits
proc worst_slacks {} {
    time_extracted $::env(RESULTS_DIR)/5_3_eco.spef
    set slacks [dict create]
    foreach scene {slow fast shift_slow shift_fast} {
        foreach delay {max min} {
            set group_slacks {}
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                lappend group_slacks [expr {[$path slack] * 1e9}]
            }
            dict set slacks $scene $delay [tcl::mathfunc::min {*}$group_slacks]
        }
    }
    dict set slacks slew [sta::max_slew_violation_count]
    dict set slacks load [sta::max_capacitance_violation_count]

    # The test ports' nets carry slew only with their case analysis lifted.
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    dict set slacks test_slew [sta::max_slew_violation_count]
    set_case_analysis 0 $test_ports
    return $slacks
}

# Master and place of each cell, and length and size of each signal net's wire
proc layout_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set cells [$inst getName] [list [$master getName] [$master getType] {*}[$inst getLocation]]
    }
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] {}
        } else {
            dict set wires [$net getName] [list [$wire getLength] [$wire length]]
        }
    }
    return [list $cells $wires]
}

# as routed
lassign [layout_state $block] cells_before wires_before
set before [worst_slacks]

# repair on extracted wires
# Each round places the new and resized cells, reroutes the touched nets globally and in detail,
# extracts again and is taken back when it gains nothing. The repair extracts on its own and gives
# every scene the same parasitics, so it gets rules whose capacitance is already scaled to the slow
# corner. Setup is then repaired on what sign-off reads there. Hold at the fast corner is seen with
# 27% more capacitance than sign-off gives it, and is judged on that corner's own SPEF afterwards.
set slow_rules $results/5_3_eco_slow.rules
write_scaled_rules $::env(RCX_RULES) $slow_rules $::env(SLOW_RC_SCALE)
#
# Hold is mended only where it misses the margin. Left to itself the repair also pads every end that
# meets it narrowly, which put about 1,500 buffers on the GRAM and SRAM ports' short paths at 7.0 ns.
source [file join $::flow_dir reset_eco_bounds.tcl]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $slow_rules] \
    -design_args [list -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER)]
source [file join $::flow_dir hold_trim.tcl]

lassign [layout_state $block] cells_after wires_after
set after [worst_slacks]

# cells changed
set added [dict create]
set resized 0
set moved 0
set fillers_after 0
dict for {name cell} $cells_after {
    lassign $cell master type x y
    if {$type eq "CORE_SPACER"} {
        incr fillers_after
    } elseif {![dict exists $cells_before $name]} {
        dict incr added $master
    } else {
        lassign [dict get $cells_before $name] old_master - old_x old_y
        if {$master ne $old_master} {
            incr resized
        } elseif {$x != $old_x || $y != $old_y} {
            incr moved
        }
    }
}
set removed 0
set fillers_before 0
dict for {name cell} $cells_before {
    if {[lindex $cell 1] eq "CORE_SPACER"} {
        incr fillers_before
    } elseif {![dict exists $cells_after $name]} {
        incr removed
    }
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]

# nets rerouted
set rerouted 0
dict for {name wire} $wires_after {
    if {$wire ne {} && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire)} {
        incr rerouted
    }
}
set nothing_changed [expr {$added_count + $removed + $resized + $moved + $rerouted == 0 \
    && $fillers_before == $fillers_after}]

# router check
drt::check_drc -output_file $reports/5_3_eco_drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set antenna_violations [check_antennas -report_file $reports/5_3_eco_antennas.rpt]

# misses left at the margins
set misses {}
foreach scene {slow fast shift_slow shift_fast} {
    if {[dict get $after $scene max] < $::env(ROUTED_SETUP_MARGIN)} {
        lappend misses "$scene setup"
    }
    if {[dict get $after $scene min] < $::env(ROUTED_HOLD_MARGIN)} {
        lappend misses "$scene hold"
    }
}
foreach limit {slew load test_slew} {
    if {[dict get $after $limit] > 0} {
        lappend misses "$limit limit"
    }
}

# report
set report [open $reports/5_3_eco.rpt w]
if {$nothing_changed && $misses eq {}} {
    puts $report "Nothing to fix: the routed design meets every margin, so 5_3_eco.odb is 5_3_clock.odb."
} elseif {$nothing_changed} {
    puts $report "Nothing changed: the repair kept no round, so 5_3_eco.odb is 5_3_clock.odb."
} else {
    puts $report [format "Changed: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted." \
        $added_count $removed $resized $moved $rerouted]
}
puts $report [format "Margins: setup %.3f ns, hold %.3f ns, slew %s %%, load %s %%." \
    $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]
puts $report ""
puts $report [format "%-12s %13s %13s %13s %13s" "worst (ns)" "setup before" "setup after" \
    "hold before" "hold after"]
foreach scene {slow fast shift_slow shift_fast} {
    puts $report [format "%-12s %13.3f %13.3f %13.3f %13.3f" $scene \
        [dict get $before $scene max] [dict get $after $scene max] \
        [dict get $before $scene min] [dict get $after $scene min]]
}
puts $report [format "%-12s %13d %13d" "over slew" [dict get $before slew] [dict get $after slew]]
puts $report [format "%-12s %13d %13d" "over load" [dict get $before load] [dict get $after load]]
puts $report [format "%-12s %13d %13d" "test slew" [dict get $before test_slew] [dict get $after test_slew]]
puts $report "Under the margins after the ECO: [expr {$misses eq {} ? "none" : [join $misses {, }]}]."
puts $report ""
set added_list {}
foreach master [lsort [dict keys $added]] {
    lappend added_list "$master [dict get $added $master]"
}
if {$added_count > 0} {
    puts $report [format "%-22s %d (%s)" "cells added" $added_count [join $added_list {, }]]
} else {
    puts $report [format "%-22s %d" "cells added" $added_count]
}
puts $report [format "%-22s %d" "cells removed" $removed]
puts $report [format "%-22s %d" "cells resized" $resized]
puts $report [format "%-22s %d" "cells moved" $moved]
puts $report [format "%-22s %d before, %d after" "fillers" $fillers_before $fillers_after]
puts $report [format "%-22s %d" "nets rerouted" $rerouted]
puts $report [format "%-22s %d" "delay cells taken down" [llength $trimmed]]
puts $report [format "%-22s %d" "router violations" $violations]
puts $report [format "%-22s %d" "antenna violations" $antenna_violations]
foreach change $trimmed {
    puts $report "  $change"
}
close $report

if {$violations + $antenna_violations > 0} {
    error "ECO left $violations router violations and $antenna_violations antenna violations"
}

# The copy keeps the routed database's date, which would leave it older than its own input list and
# make the stage run again on every call, so it is dated now.
if {$nothing_changed} {
    file copy -force $results/5_3_clock.odb $results/5_3_eco.odb
    file mtime $results/5_3_eco.odb [clock seconds]
} else {
    write_db $results/5_3_eco.odb
}
