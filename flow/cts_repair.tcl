# Timing repair behind the clock trees

source [file join [file dirname [info script]] load.tcl]
open_stage 4_1_cts propagated
set_clock_wire_rc {*}$::env(CTS_WIRE_RC)
estimate_parasitics -placement

repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/4_cts.odb

# clock reports
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
report_clock_latency -digits 3 > $reports/4_cts_clocks.rpt
report_clock_skew -digits 3 >> $reports/4_cts_clocks.rpt

# SRAM clock advance
# Each SRAM's clock arrival is set against the mean arrival at the flops of its own wrapper, which
# capture its read data, at the slow corner.
set table [open $reports/4_cts_sram_clocks.rpt w]
puts $table [format "%-28s %9s %9s %9s" "line buffer" "sram ns" "flops ns" "advance"]
foreach macro [get_cells -filter "ref_name == $::env(LINE_BUFFER_MACRO)" *] {
    set name [get_full_name $macro]
    regexp {^(u_lb[0-9])} $name -> wrapper
    set sram_arrival [get_property [get_pins -of_objects $macro -filter "name == A_CLK"] arrival_max_rise]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock clk] {
        set pin_name [get_full_name $pin]
        if {[string match "$wrapper.*" $pin_name] && ![string match "*/A_CLK" $pin_name]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set flop_arrival [expr {$count > 0 ? $total / $count : 0.0}]
    puts $table [format "%-28s %9.3f %9.3f %9.3f" $name $sram_arrival $flop_arrival \
        [expr {$flop_arrival - $sram_arrival}]]
}
close $table

# timing by scene
set summary [open $reports/4_cts_summary.rpt w]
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
report_design_area >> $reports/4_cts_summary.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 -format full_clock > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -format full_clock >> $reports/4_cts_paths.rpt
