# Reset assertion at the clk output ports, at one corner
#
# The timer leaves the clear and preset arcs of the flops untimed unless told, so the paths on which
# the outputs fall at the reset edge are timed here with them turned on. Every path from the reset
# synchronizer to an output port is held to the port's output delay, and the path from rst_n to the
# commit request to its bound.

set corner $::env(CORNER)
set report [open $::env(CHECK_REPORT) w]
fconfigure $report -buffering line
proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    say "FAIL  $text"
    say "reset_outputs $::corner: FAIL"
    exit 1
}

foreach file [list $::env(FINAL_NETLIST) $::env(CORNER_SPEF) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# one corner a session
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(FINAL_NETLIST)
link_design $::env(DESIGN_NAME)

# The parasitics go in ahead of the constraints, so that the port budgets count from the register
# nearest the mean clock arrival, and again behind them for the port loads.
read_spef $::env(CORNER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CORNER_SPEF)

sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    fail "the clear and preset arcs could not be turned on"
}

set sync [get_cells -quiet $::env(RESET_SYNC_FLOPS)]
if {[llength $sync] != 2} {
    fail "[llength $sync] flops match $::env(RESET_SYNC_FLOPS), not the synchronizer's two"
}

# port groups
# Each group is a name, its port patterns and whether each of its ports must fall with the reset.
set groups {
    {gram_enables {gram_rd_en gram_wr_en} 1}
    {gram_address_data {gram_rd_addr* gram_wr_addr* gram_wr_mask* gram_wr_data*} 0}
    {sd_flags {sd_valid sd_line} 1}
    {sd_data {sd_data*} 0}
    {host_ready {host_ready} 1}
}

say "Reset assertion at the clk output ports, $corner corner, clear and preset arcs timed"
say "netlist $::env(FINAL_NETLIST), parasitics $::env(CORNER_SPEF)"
say ""
say [format "%-18s %6s %11s %11s %11s  %s" group ports "reset paths" "worst max" "worst min" "worst port"]

set failures 0
set worst_all ""
foreach group $groups {
    lassign $group group_name patterns required
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[get_ports -quiet $pattern]
    }
    if {[llength $ports] == 0} {
        fail "no port matches $patterns"
    }
    set with_path 0
    set worst_max ""
    set worst_min ""
    set worst_port "-"

    # One search a group and delay type, with the worst path to each port. A search frees the paths
    # of the one before, so the slacks are read at once.
    set slacks [dict create]
    foreach delay {max min} {
        foreach path [find_timing_paths -from $sync -to $ports -path_delay $delay -endpoint_path_count 1 \
                          -group_path_count 100000 -unique_paths_to_endpoint] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                fail "a path to [get_full_name [get_property $path endpoint]] has no slack figure ($slack)"
            }
            dict set slacks [get_full_name [get_property $path endpoint]] $delay $slack
        }
    }
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $slacks $name max] || ![dict exists $slacks $name min]} {
            if {$required} {
                say "FAIL  $name has no timed path from the reset synchronizer"
                incr failures
            }
            continue
        }
        incr with_path
        set max_slack [dict get $slacks $name max]
        set min_slack [dict get $slacks $name min]
        if {$worst_max eq "" || $max_slack < $worst_max} {
            set worst_max $max_slack
            set worst_port $name
        }
        if {$worst_min eq "" || $min_slack < $worst_min} {
            set worst_min $min_slack
        }
        if {$max_slack < 0.0 || $min_slack < 0.0} {
            incr failures
        }
        if {$worst_all eq "" || $max_slack < [lindex $worst_all 0]} {
            set worst_all [list $max_slack $name]
        }
    }
    set show_max -
    set show_min -
    if {$worst_max ne ""} {
        set show_max [format %.3f $worst_max]
        set show_min [format %.3f $worst_min]
    }
    say [format "%-18s %6d %11d %11s %11s  %s" $group_name [llength $ports] $with_path $show_max $show_min $worst_port]
}

if {$worst_all ne ""} {
    say ""
    say "worst path:"
    sta::redirect_string_begin
    report_checks -from $sync -to [get_ports [lindex $worst_all 1]] -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3
    say [sta::redirect_string_end]
}

# commit request
# rst_n stops the release of the commit request through the clears of the register file's reset
# synchronizer, and the constraints bound that path to one clk period. The path runs through clear
# arcs, so only this check times it.
set request {}
foreach flop [get_cells -quiet $::env(REQUEST_FLOPS)] {
    foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend request $pin
        }
    }
}
if {[llength $request] != 1} {
    fail "[llength $request] data pins on flops matching $::env(REQUEST_FLOPS), not the request's one"
}
set request_paths [find_timing_paths -from [get_ports rst_n] -to $request -path_delay max]
say ""
if {[llength $request_paths] == 0} {
    say "FAIL  no timed path from rst_n to the commit request ([get_full_name $request])"
    incr failures
} else {
    set slack [get_property [lindex $request_paths 0] slack]
    if {![string is double -strict $slack]} {
        fail "the path from rst_n to the commit request has no slack figure ($slack)"
    }
    set arrival [get_property [lindex [get_property [lindex $request_paths 0] points] end] arrival]
    say [format "rst_n to the commit request: arrival %.3f ns, slack %.3f ns" $arrival $slack]
    if {$slack < 0.0} {
        say "FAIL  the path from rst_n to the commit request misses its bound"
        incr failures
    }
}

say ""
if {$failures > 0} {
    say "$failures ports or paths miss their budget or have no reset path"
    say "reset_outputs $corner: FAIL"
    exit 1
}
say "reset_outputs $corner: PASS"
