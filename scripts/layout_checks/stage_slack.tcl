# Worst setup slack of each lane pipeline stage on the routed design

set report [open $::env(CHECK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    say "FAIL  $text"
    say "stage_slack: FAIL"
    exit 1
}

if {![file exists $::env(ROUTED_DESIGN)]} {
    fail "$::env(ROUTED_DESIGN) is missing"
}

# slow corner, function mode, clocks propagated
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ROUTED_DESIGN)

set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets == 0} {
    fail "$::env(ROUTED_DESIGN) has no routed net"
}

# parasitics
# A SPEF goes in ahead of the constraints, as in sign-off, so that the port budgets count from the
# register nearest the mean clock arrival on the extracted wires. It is read again behind them for the
# port loads.
if {[file exists $::env(ROUTED_SPEF)]} {
    read_spef $::env(ROUTED_SPEF)
    set parasitics $::env(ROUTED_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set parasitics "extracted from $routed_nets routed nets"
}

# The SDC propagates its clocks when this is set, as the flow has it behind the clock tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[file exists $::env(ROUTED_SPEF)]} {
    read_spef $::env(ROUTED_SPEF)
}

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
}

# stage ends
# Each set is a list of cell name patterns, or ports as port:PATTERN.
proc end_set {patterns} {
    set objects {}
    foreach pattern $patterns {
        if {[regexp {^port:(.*)$} $pattern -> port_pattern]} {
            lappend objects {*}[get_ports -quiet $port_pattern]
        } else {
            lappend objects {*}[get_cells -quiet $pattern]
        }
    }
    return $objects
}

proc short_name {pin} {
    regsub -all {\$[^/]*} [get_full_name $pin] "" name
    return $name
}

# The worst path from one set to the other, as slack in ns and its two ends. An empty pattern list
# leaves that end open.
proc worst_path {from_patterns to_patterns} {
    set options {}
    foreach {option patterns} [list -from $from_patterns -to $to_patterns] {
        if {[llength $patterns] > 0} {
            set objects [end_set $patterns]
            if {[llength $objects] == 0} {
                return {}
            }
            lappend options $option $objects
        }
    }
    set worst {}
    foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [short_name [$path startpoint]] [short_name [$path endpoint]]]
        }
    }
    return $worst
}

set capture {u_lb*.rdata*}
set window {u_window.win_pix* u_window.win_luma* u_window.win_b*}
set stages [list \
    1 "capture -> window" $capture {u_window.win_pix* u_window.win_luma*} \
    2 "window -> s1" $window {u_lane*.s1_*} \
    3 "s1, coefficients -> s2" {u_lane*.s1_* u_cfg_sync.g_coef*} {u_lane*.s2_*} \
    4 "s2 -> s3" {u_lane*.s2_*} {u_lane*.s3_*} \
    5 "s3, edge shift -> s4" {u_lane*.s3_* u_cfg_sync.edge_shift*} {u_lane*.s4_*} \
    6 "s4 -> s5" {u_lane*.s4_*} {u_lane*.s5_*} \
    7 "s5 -> s6" {u_lane*.s5_*} {u_lane*.s6_*} \
    8 "s6 -> sd_data" {u_lane*.s6_*} {u_out_merge.sd_data*}]
set side_paths [list \
    SRAM "SRAM clock -> capture" {u_lb*.u_sram.u_macro} $capture \
    GRAM "gram_rd_data -> flops" {port:gram_rd_data*} {} \
    GRAM "flops -> gram outputs" {} {port:gram_rd_en port:gram_rd_addr* port:gram_wr_*} \
    SD "flops -> sd outputs" {} {port:sd_*}]

say "Setup slack by stage, slow corner, function mode, clocks propagated"
say "design $::env(ROUTED_DESIGN), parasitics $parasitics"
say ""
set missing 0
proc table_row {label name from to} {
    set worst [worst_path $from $to]
    if {$worst eq ""} {
        say [format "%-5s %-24s %9s  %s" $label $name none "FAIL: no timed path"]
        incr ::missing
        return {}
    }
    lassign $worst slack start end
    say [format "%-5s %-24s %9.3f  %s" $label $name $slack "$start -> $end"]
    return $slack
}

say [format "%-5s %-24s %9s  %s" stage path "slack ns" "worst path"]
set stage_slacks [dict create]
foreach {label name from to} $stages {
    set slack [table_row $label $name $from $to]
    if {$slack ne ""} {
        dict set stage_slacks $label $slack
    }
}
say ""
foreach {label name from to} $side_paths {
    table_row $label $name $from $to
}
say ""

# spread
set limit 1.2
if {$missing > 0 || [dict size $stage_slacks] != 8} {
    say "stage_slack: FAIL, $missing rows without a timed path"
    exit 1
}
set ranked [lsort -real -stride 2 -index 1 $stage_slacks]
lassign [lrange $ranked 0 1] tightest_stage tightest
lassign [lrange $ranked end-1 end] loosest_stage loosest
set spread [expr {$loosest - $tightest}]
say [format "spread of stages 1 to 8: %.3f ns, from stage %s (%.3f ns) to stage %s (%.3f ns), limit %.1f ns" \
    $spread $tightest_stage $tightest $loosest_stage $loosest $limit]
if {$spread > $limit} {
    say "stage_slack: FAIL"
    exit 1
}
say "stage_slack: PASS"
