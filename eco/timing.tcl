# Slack at the response registers and the worst slack, both modes and corners, on a final database

source flow/load.tcl
read_db $::env(TIMING_DESIGN)
read_constraints propagated
read_corner_spefs $::env(TIMING_SPEF)
read_constraints propagated
read_corner_spefs $::env(TIMING_SPEF)

set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-12s %-44s %9s %9s" scene endpoint setup_ns hold_ns]
set pins {u_ahb_regs.hreadyout$_DFF_PN1_/D u_ahb_regs.hresp$_DFF_PN0_/D}
foreach scene {slow fast shift_slow shift_fast} {
    foreach pin $pins {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins $pin]]
            lappend slacks [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "-"}]
        }
        puts $report [format "%-12s %-44s %9s %9s" $scene $pin {*}$slacks]
    }
    set worst {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
        lappend worst [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {expr {[$path slack] * 1e9}}]]]
    }
    puts $report [format "%-12s %-44s %9s %9s" $scene "worst of the block" {*}$worst]
}
report_checks -path_delay max -scenes slow -to [get_pins [lindex $pins 1]] -digits 3 >> $::env(TIMING_REPORT).paths
close $report
