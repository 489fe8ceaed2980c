# Extraction, final timing and the views handed on

source [file join [file dirname [info script]] load.tcl]
open_stage 6_1_fill propagated

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# The spare islands' nets of detailed routing leave, which frees the way into each unconnected spare pin.
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_reach_* [$net getName]]} {
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $held
        }
        odb::dbNet_destroy $net
    }
}

# The database and DEF are written first, since extraction drops the router's patches and the fill
# leaves the session ahead of it.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

remove_fill
time_extracted $results/6_final.spef

# timing by scene
set summary [open $reports/6_final_summary.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
        set worst 0.0
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0] {
            set slack [expr {[$path slack] * 1e9}]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr failing
        }
        puts $summary [format "%-10s %-3s worst %8.3f total %10.3f failing %6d" \
            $scene $delay $worst $total $failing]
    }
}
close $summary

# worst endpoints by scene
# Recovery and removal count with setup and hold, as in sign-off's figures.
set endpoints [open $reports/6_final_endpoints.tsv w]
puts $endpoints [join {scene delay slack_ns endpoint startpoint} \t]
foreach scene {slow fast shift_slow shift_fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20 \
            -endpoint_path_count 1 -sort_by_slack]
        foreach path [lrange $paths 0 19] {
            puts $endpoints [join [list $scene $delay [format %.4f [expr {[$path slack] * 1e9}]] \
                [get_full_name [$path endpoint]] [get_full_name [$path startpoint]]] \t]
        }
    }
}
close $endpoints

report_worst_slack -max -digits 3 >> $reports/6_final_summary.rpt
report_worst_slack -min -digits 3 >> $reports/6_final_summary.rpt
report_design_area >> $reports/6_final_summary.rpt
report_clock_latency -digits 3 > $reports/6_final_clocks.rpt
report_clock_skew -digits 3 >> $reports/6_final_clocks.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 -format full_clock > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -format full_clock >> $reports/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
check_antennas -report_file $reports/6_final_antennas.rpt

# spare pin access
# It runs last and on the database as written, since it turns every net of the session into fixed shapes.
source [file join [file dirname [info script]] spare_access.tcl]
set blocked [spare_pins_without_access $results/6_final.odb $reports/6_final_spare_access.rpt]
if {[llength $blocked] > 0} {
    error "final: [llength $blocked] spare pins have no access point for the router: [join $blocked {, }]"
}
