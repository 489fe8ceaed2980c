# Placement repair, legalization and placed timing

source [file join [file dirname [info script]] load.tcl]
open_stage 3_1_global
set_sram_clock_advance

set block [ord::get_db_block]
estimate_parasitics -placement

# port buffers
# Every port that switches gets a buffer of its own. The test ports are constant in the function,
# so buffer_ports passes over them, and they are buffered one by one. Repair would take those
# buffers out again as it sees no timing on them, so they are held at once.
buffer_ports -inputs -outputs
foreach port [get_ports {scan_in* scan_out* scan_en test_mode}] {
    set name [string map {[ _ ] ""} [get_name $port]]
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -buffer_name ${name}_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
}

# electrical repair
# scan_en reaches every flop and clock gate, so its tree is built here and checked.
repair_electrical

set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "placement: scan_en port drives $scan_enable_loads pins"
if {$scan_enable_loads > 8} {
    error "placement: scan_en has no buffer tree"
}

detailed_placement

# timing repair at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement

# The port buffers keep their cells from here on. Hold repair would otherwise turn them into delay
# cells, which no longer count as a port's buffer.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# scan chain trace
# Each chain is followed from its scan input through the SCD pins to its gate at the scan output,
# through any buffers and inverters that repair put in, and every scan flop must be met exactly once.
proc next_scan_pin {net gate_name} {
    set scan_pins {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD" || [$inst getName] eq $gate_name} {
                    lappend scan_pins $iterm
                } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master_name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $scan_pins] != 1} {
        return "NULL"
    }
    return [lindex $scan_pins 0]
}

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set domain [register_clocks]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set traced 0
set chain_report [open $reports/3_place_scan.rpt w]
puts $chain_report "chain clock flops"
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set clocks {}
    set length 0
    while {1} {
        set pin [next_scan_pin $net "scan_out_gate_$index"]
        if {$pin eq "NULL"} {
            error "scan: chain $index breaks after $length flops"
        }
        set inst [$pin getInst]
        if {[$inst getName] eq "scan_out_gate_$index"} {
            break
        }
        dict set clocks [dict get $domain [string map {\\ ""} [$inst getName]]] 1
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {[dict size $clocks] != 1} {
        error "scan: chain $index mixes the clocks [dict keys $clocks]"
    }
    puts $chain_report [format "%5d %5s %5d" $index [dict keys $clocks] $length]
    incr traced $length
}
close $chain_report
if {$traced != $scan_flops} {
    error "scan: the chains hold $traced flops of $scan_flops"
}

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# reports
report_worst_slack -max -digits 3 > $reports/3_place_summary.rpt
report_tns -max -digits 3 >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 -scenes slow \
    > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 3 -scenes slow \
    > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# twenty worst paths
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [$path slack] [$path arrival] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
set table [open $reports/3_place_worst.rpt w]
puts $table [format "%9s %9s  %s" "slack ns" "delay ns" "startpoint -> endpoint"]
foreach row [lrange [lsort -real -index 0 $worst] 0 19] {
    lassign $row slack arrival start end
    puts $table [format "%9.3f %9.3f  %s -> %s" [expr {$slack * 1e9}] [expr {$arrival * 1e9}] $start $end]
}
close $table

# line-buffer reads and GRAM port
set macros [get_cells -filter "ref_name == $::env(LINE_BUFFER_MACRO)" *]
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
    -group_path_count 3 -digits 3 -scenes slow > $reports/3_place_line_buffers.rpt
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] \
    -group_path_count 3 -digits 3 -scenes slow >> $reports/3_place_line_buffers.rpt
report_checks -path_delay max -from [get_ports gram_rd_data*] -group_path_count 3 -digits 3 -scenes slow \
    > $reports/3_place_gram.rpt
report_checks -path_delay max -to [get_ports gram_*] -group_path_count 3 -digits 3 -scenes slow \
    >> $reports/3_place_gram.rpt
