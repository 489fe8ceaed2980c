# Setup endpoints below a slack threshold on the routed design, sorted by class

set report [open $::env(CLASS_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    say "FAIL  $text"
    say "endpoint_classes: FAIL"
    exit 1
}

# settings
set threshold 0.0
if {[info exists ::env(CLASS_SLACK_BELOW)] && $::env(CLASS_SLACK_BELOW) ne ""} {
    set threshold $::env(CLASS_SLACK_BELOW)
}
if {![string is double -strict $threshold]} {
    fail "CLASS_SLACK_BELOW is not a number: $threshold"
}
set allow_other [expr {[info exists ::env(CLASS_ALLOW_OTHER)] && $::env(CLASS_ALLOW_OTHER) eq "1"}]
set rules_off {}
if {[info exists ::env(CLASS_RULES_OFF)]} {
    set rules_off $::env(CLASS_RULES_OFF)
}

foreach name {ROUTED_DESIGN ROUTED_SPEF SDC_FILE SLOW_LIB_FILES LINE_BUFFER_MACRO CLASS_TSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(ROUTED_DESIGN) $::env(ROUTED_SPEF) $::env(SDC_FILE) {*}$::env(SLOW_LIB_FILES)] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# slow corner, function mode, clocks propagated
foreach lib $::env(SLOW_LIB_FILES) {
    if {[catch {read_liberty $lib} message]} {
        fail "can't read $lib: $message"
    }
}
if {[catch {read_db $::env(ROUTED_DESIGN)} message]} {
    fail "can't read $::env(ROUTED_DESIGN): $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
# A SPEF of global-route estimates stands for the wires of a layout that is not routed yet.
if {$routed_nets == 0 && ![info exists ::env(CLASS_ESTIMATED)] || $routed_nets == 0 && $::env(CLASS_ESTIMATED) ne "1"} {
    fail "$::env(ROUTED_DESIGN) has no routed net"
}

# The SPEF goes in ahead of the constraints, as in sign-off, so that the port budgets count from the
# register nearest the mean clock arrival on the extracted wires. It is read again behind them for the
# port loads.
if {[catch {read_spef $::env(ROUTED_SPEF)} message]} {
    fail "can't read $::env(ROUTED_SPEF): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    fail "can't read $::env(SDC_FILE): $message"
}
if {[catch {read_spef $::env(ROUTED_SPEF)} message]} {
    fail "can't read $::env(ROUTED_SPEF) again: $message"
}

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
}

# The spare cells' outputs and the SRAMs' unused read bits have no wire, about 440 drivers on
# release 2.1. A SPEF of another layout leaves most of the block bare, so more than 1% of the nets
# without parasitics fails the session.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare_drivers]} {
    fail "no parasitic annotation count in: $annotation"
}
if {$bare_drivers > 0.01 * [llength [$block getNets]]} {
    fail "$bare_drivers drivers without parasitics, $::env(ROUTED_SPEF) does not fit the design"
}

# names
# Rules match the register name without the synthesis suffix and the bit indices, so that
# u_cfg_sync.g_coef[3].value[7]$_DFF_PP0_ is u_cfg_sync.g_coef.value.
proc short_name {object} {
    regsub -all {\$[^/]*} [get_full_name $object] "" name
    return $name
}

proc base_name {name} {
    regsub -all {\$[^/]*} $name "" name
    regsub -all {\[[0-9]+\]} $name "" name
    return $name
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

# One end of a path: its pin, the cell or port name the rules read, the cell's master and whether
# it is a port.
proc path_end {pin} {
    if {[get_property $pin is_port]} {
        return [dict create pin $pin name [base_name [get_full_name $pin]] master port port 1 cell ""]
    }
    set cell [get_cells -of_objects $pin]
    dict create pin $pin name [base_name [get_full_name $cell]] master [get_property $cell ref_name] \
        port 0 cell $cell
}

# classes
set capture {u_lb?.rdata}
set window {u_window.win_pix u_window.win_luma u_window.win_b}
# Stage 1 also takes the window's word history, which lies between the capture flops and the
# window register and is loaded from the same line-buffer words.
set history {u_window.newest u_window.newest_luma u_window.older_odd u_window.older_odd_luma}
set stages [list \
    1 "capture -> window" [concat $capture $history] [concat {u_window.win_pix u_window.win_luma} $history] \
    2 "window -> s1" $window {u_lane?.s1_*} \
    3 "s1, coefficients -> s2" {u_lane?.s1_* u_cfg_sync.g_coef.value} {u_lane?.s2_*} \
    4 "s2 -> s3" {u_lane?.s2_*} {u_lane?.s3_*} \
    5 "s3, edge shift -> s4" {u_lane?.s3_* u_cfg_sync.edge_shift} {u_lane?.s4_*} \
    6 "s4 -> s5" {u_lane?.s4_*} {u_lane?.s5_*} \
    7 "s5 -> s6" {u_lane?.s5_*} {u_lane?.s6_*} \
    8 "s6 -> sd_data" {u_lane?.s6_*} {u_out_merge.sd_data}]

# A select register drives a wide mux or many enables, so a failing path from one is mostly its
# fan-out. The rule reads the startpoint alone: the lane's chosen directions and phase parity, the
# window's row rotation and column clamps, the blend weights and the scheduler's region lookup.
set selects {
    u_lane?.s1_b u_lane?.s2_b u_lane?.s3_first u_lane?.s3_second
    u_lbuf_ctrl.win_row_buf u_lbuf_ctrl.win_first u_lbuf_ctrl.win_last u_lbuf_ctrl.win_b u_window.win_b
    u_lane?.s4_edge_shift u_lane?.s5_saturated u_lane?.s5_fraction u_lane?.s5_second_weight
    u_fetch_sched.y_inside u_fetch_sched.y_reached u_fetch_sched.a_cover u_fetch_sched.b_sel
    u_fetch_sched.b_window u_fetch_sched.c_sel u_fetch_sched.d_sel u_fetch_sched.e_sel
    u_fetch_sched.nat_sel u_fetch_sched.lane_scaled
}
set fetch_units {u_fetch_sched.* u_lbuf_ctrl.* u_lb?.read_q}
set host_units {u_host_fmt.*}
set config_units {u_ahb_regs.* u_cfg_sync.*}

set classes [list gram_read "GRAM read capture" gram_out "GRAM outputs" sram_read "SRAM read to capture flops"]
foreach {stage title from to} $stages {
    lappend classes stage_$stage "lane stage $stage, $title"
}
lappend classes select "direction, weight and region selects" fetch "fetch scheduler and line-buffer control" \
    host "host formatter" config "configuration and registers" clock_gate "clock-gate enables" \
    crossing "crossings" other "other"

foreach name $rules_off {
    if {$name eq "other" || ![dict exists $classes $name]} {
        fail "CLASS_RULES_OFF names no rule: $name"
    }
}

# Every rule must name cells of this netlist, since a renamed register would otherwise leave its
# rule empty without notice.
set cell_names {}
foreach cell [get_cells *] {
    lappend cell_names [base_name [get_full_name $cell]]
}
set cell_names [lsort -unique $cell_names]
set patterns [concat $capture $window $history $selects $fetch_units $host_units $config_units]
foreach {stage title from to} $stages {
    lappend patterns {*}$from {*}$to
}
foreach pattern [lsort -unique $patterns] {
    if {[lsearch -glob $cell_names $pattern] < 0} {
        fail "no cell of the design matches $pattern"
    }
}
if {[llength [get_cells -quiet -filter "ref_name == $::env(LINE_BUFFER_MACRO)" *]] != 6} {
    fail "the design does not hold six $::env(LINE_BUFFER_MACRO) line buffers"
}
set gram_outputs {gram_rd_en gram_rd_addr gram_wr_*}
foreach pattern [concat gram_rd_data $gram_outputs] {
    if {[llength [get_ports -quiet $pattern*]] == 0} {
        fail "the design has no port $pattern"
    }
}

proc rule_on {name} {
    expr {[lsearch -exact $::rules_off $name] < 0}
}

# The first rule that fits takes the endpoint, in the order of the table. The unit rules take only
# paths launched and captured on one clock, so that the SDC's bounded crossings into u_cfg_sync and
# u_ahb_regs stay with the crossings.
proc class_of {path start end} {
    set start_name [dict get $start name]
    set end_name [dict get $end name]
    set same_clock [expr {![$path is_path_delay] && [clock_name [$path source_clk]] eq [clock_name [$path target_clk]]}]

    if {[rule_on gram_read] && [dict get $start port] && $start_name eq "gram_rd_data"} {
        return gram_read
    }
    if {[rule_on gram_out] && [dict get $end port] && [matches $end_name $::gram_outputs]} {
        return gram_out
    }
    if {[rule_on sram_read] && [dict get $start master] eq $::env(LINE_BUFFER_MACRO)} {
        return sram_read
    }
    foreach {stage title from to} $::stages {
        if {[rule_on stage_$stage] && [matches $start_name $from] && [matches $end_name $to]} {
            return stage_$stage
        }
    }
    if {[rule_on select] && [matches $start_name $::selects]} {
        return select
    }
    foreach {name units} [list fetch $::fetch_units host $::host_units config $::config_units] {
        if {[rule_on $name] && $same_clock && ([matches $start_name $units] || [matches $end_name $units])} {
            return $name
        }
    }
    if {[rule_on clock_gate] && ![dict get $end port] && [get_property [dict get $end cell] is_clock_gate]} {
        return clock_gate
    }
    if {[rule_on crossing] && !$same_clock} {
        return crossing
    }
    return other
}

# endpoints
# One path per endpoint, and room for every endpoint of the design in each group.
set paths [find_timing_paths -path_delay max -group_path_count [sta::endpoint_count] -endpoint_path_count 1 \
    -slack_max $threshold -sort_by_slack]

set below {}
set other_checks [dict create]
set negative 0
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= $threshold} {
        continue
    }
    if {$slack < 0} {
        incr negative
    }
    set role [$path check_role]
    if {[string match *setup $role]} {
        lappend below $path
    } else {
        dict incr other_checks $role
    }
}

# The timer's own count of endpoints below zero shows that no endpoint was cut off.
if {$threshold >= 0} {
    set timer_count [sta::endpoint_violation_count max]
    if {$timer_count != $negative} {
        fail "$negative endpoints below 0 ns found, the timer counts $timer_count"
    }
    set count_text "and the timer also counts $timer_count endpoints below 0 ns"
} else {
    set count_text "no count against the timer's, since the threshold is below 0 ns"
}

set stats [dict create]
foreach {name title} $classes {
    dict set stats $name [dict create count 0 worst "" total 0.0 worst_path ""]
}
set tsv [open $::env(CLASS_TSV) w]
puts $tsv [join {endpoint class slack_ns startpoint} \t]
set unclassified {}
foreach path $below {
    set start [path_end [get_property $path startpoint]]
    set end [path_end [get_property $path endpoint]]
    set class [class_of $path $start $end]
    set slack [get_property $path slack]
    dict update stats $class entry {
        dict incr entry count
        if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
            dict set entry worst $slack
            dict set entry worst_path $path
        }
        dict set entry total [expr {[dict get $entry total] + min($slack, 0.0)}]
    }
    set start_name [short_name [dict get $start pin]]
    set end_name [short_name [dict get $end pin]]
    puts $tsv [join [list $end_name $class [format %.4f $slack] $start_name] \t]
    if {$class eq "other"} {
        lappend unclassified [format "%9.3f  %s -> %s" $slack $start_name $end_name]
    }
}
close $tsv

proc slack_text {slack} {
    if {$slack eq ""} {
        return -
    }
    format %.3f $slack
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# table
set period [get_property [get_clocks clk] period]
say "Setup endpoints by class, slow corner, function mode, clocks propagated"
say "design $::env(ROUTED_DESIGN), parasitics $::env(ROUTED_SPEF) ($bare_drivers drivers without)"
say [format "constraints %s, clk period %.3f ns" $::env(SDC_FILE) $period]
say [format "%d setup endpoints below %.3f ns, %s" [llength $below] $threshold $count_text]
if {[dict size $other_checks] > 0} {
    dict for {role count} $other_checks {
        say [format "%d %s endpoints below %.3f ns, not classified" $count $role $threshold]
    }
}
if {[llength $rules_off] > 0} {
    say "rules switched off: $rules_off"
}
say ""
say [format "%-11s %9s %9s %10s  %s" class endpoints "worst ns" "TNS ns" ""]
set all_count 0
set all_total 0.0
set all_worst ""
foreach {name title} $classes {
    set entry [dict get $stats $name]
    set worst [dict get $entry worst]
    if {[lsearch -exact $rules_off $name] >= 0} {
        append title " (rule off)"
    }
    say [format "%-11s %9d %9s %10.3f  %s" $name [dict get $entry count] [slack_text $worst] [dict get $entry total] $title]
    incr all_count [dict get $entry count]
    set all_total [expr {$all_total + [dict get $entry total]}]
    if {$worst ne "" && ($all_worst eq "" || $worst < $all_worst)} {
        set all_worst $worst
    }
}
say [format "%-11s %9d %9s %10.3f" total $all_count [slack_text $all_worst] $all_total]
say ""

# worst path of each class
proc place_of {end} {
    set pin [dict get $end pin]
    if {[dict get $end port] || [dict get $end master] eq $::env(LINE_BUFFER_MACRO)} {
        lassign [sta::pin_location $pin] x y
        return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
    }
    set box [[sta::sta_to_db_inst [dict get $end cell]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}


proc describe {name title path} {
    set start [path_end [get_property $path startpoint]]
    set end [path_end [get_property $path endpoint]]
    set start_pin [dict get $start pin]
    say "$name: $title"
    say "  from [short_name $start_pin] ([dict get $start master]) to [short_name [dict get $end pin]]\
        ([dict get $end master])"
    lassign [place_of $start] start_x start_y
    lassign [place_of $end] end_x end_y
    set distance [expr {hypot($end_x - $start_x, $end_y - $start_y)}]
    say [format "  slack %.3f ns, data arrival %s ns, required %s ns, %.1f um apart" [get_property $path slack] \
        [ns [$path data_arrival_time]] [ns [$path data_required_time]] $distance]

    # launch clock
    # The clock pin follows the startpoint in the path's pins, which run from the endpoint back.
    if {[dict get $start port]} {
        set launch_text "input port"
        set launch ""
    } else {
        set pins [[$path path] pins]
        set position [lsearch -exact $pins $start_pin]
        set clock_pin [expr {$position < 0 ? "" : [lindex $pins $position+1]}]
        if {$clock_pin eq "" || ![get_property $clock_pin is_clock]} {
            fail "no launching clock pin behind [short_name $start_pin]"
        }
        set launch [get_property $clock_pin arrival_max_rise]
        set launch_text [format "%.3f ns at [short_name $clock_pin]" $launch]
    }

    # capture clock
    set capture_pin [[$path target_clk_path] pin]
    if {[$path is_path_delay]} {
        set capture_text "[ns [$path target_clk_delay]] ns (max delay)"
    } elseif {[$path is_output_delay]} {
        set capture_text "[ns [$path target_clk_delay]] ns at the output delay's reference [short_name $capture_pin]"
    } else {
        set capture_text "[ns [$path target_clk_delay]] ns at [short_name $capture_pin]"
    }
    set margin_name [expr {[$path is_output_delay] ? "output delay" : "setup"}]
    say "  clock arrival $launch_text (launch), $capture_text (capture), $margin_name [ns [$path margin]] ns"

    # cells and wires
    say [format "  %8s %8s  %s" "cell ns" "wire ns" "cell (master)"]
    set cell_sum 0.0
    set wire_sum 0.0
    set cells 0
    set rows {}
    set previous_arrival ""
    set previous_cell ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin is_port]} {
            set cell ""
            set label "[get_full_name $pin] (port)"
        } else {
            set cell [get_cells -of_objects $pin]
            set label "[short_name $cell] ([get_property $cell ref_name])"
        }
        if {$previous_arrival eq ""} {
            if {$launch eq ""} {
                lappend rows [list - - $label]
            } else {
                set delay [expr {$arrival - $launch}]
                set cell_sum [expr {$cell_sum + $delay}]
                lappend rows [list [format %.3f $delay] - $label]
                incr cells
            }
        } elseif {$cell ne "" && $cell eq $previous_cell} {
            set delay [expr {$arrival - $previous_arrival}]
            set cell_sum [expr {$cell_sum + $delay}]
            lset rows end 0 [format %.3f $delay]
        } else {
            set delay [expr {$arrival - $previous_arrival}]
            set wire_sum [expr {$wire_sum + $delay}]
            lappend rows [list - [format %.3f $delay] $label]
            if {$cell ne ""} {
                incr cells
            }
        }
        set previous_arrival $arrival
        set previous_cell $cell
    }
    foreach row $rows {
        say [format "  %8s %8s  %s" {*}$row]
    }
    say [format "  %8.3f %8.3f  sum over %d cells" $cell_sum $wire_sum $cells]
    say ""
}

say "Worst path of each class"
say ""
foreach {name title} $classes {
    set path [dict get $stats $name worst_path]
    if {$path ne ""} {
        describe $name $title $path
    }
}

# verdict
if {[llength $unclassified] > 0} {
    say "[llength $unclassified] endpoints in no class:"
    foreach line $unclassified {
        say "  $line"
    }
    if {!$allow_other} {
        say "endpoint_classes: FAIL, endpoints in no class and CLASS_ALLOW_OTHER is not 1"
        exit 1
    }
}
say "endpoint_classes: PASS"
