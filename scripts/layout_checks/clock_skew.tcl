# Clock skew of the routed design in one mode at one corner, as the register clock pins see it
#
# Each register clock pin of a clock is read midway between its early and late arrival, with the
# SRAMs and the clock gates left out, and the skew is the latest less the earliest. The spare flops
# count wherever their gate is open, which scan_en opens in the shift mode. Every clock gate's subtree
# is listed: its flops, the levels of cells from the gate to them, their arrivals, and the largest
# load that a cell in it drives. The rows go to CLOCK_SKEW_TSV for scripts/layout_checks/clock_skew.py,
# which puts the modes and corners side by side.

set mode $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(CHECK_REPORT) w]
set rows [open $::env(CLOCK_SKEW_TSV) w]
proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    say "FAIL  $text"
    say "clock_skew $::mode $::corner: FAIL"
    exit 1
}

# ROUTED_SPEF may name an estimate instead of an extraction: "placement" or "global_routing", with the
# flow's wire values at the corner's capacitance scale and the tree's own clock wire.
set estimate [expr {$::env(ROUTED_SPEF) in {placement global_routing}}]
set files [list $::env(ROUTED_DESIGN) $::env(MODE_SDC)]
if {!$estimate} {
    lappend files $::env(ROUTED_SPEF)
}
foreach file $files {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# One corner a session, since a pin's arrival is read as the worst over every loaded corner.
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) \
    fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(ROUTED_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {$estimate} {
    set scale [dict get [dict create slow $::env(SLOW_RC_SCALE) typ 1.0 fast $::env(FAST_RC_SCALE)] $corner]
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach command [lsearch -all -inline -regexp [split [read $file] \n] {^set_(layer_rc -layer|wire_rc) }] {
        set at [expr {[lsearch $command -capacitance] + 1}]
        lset command $at [expr {[lindex $command $at] * $scale}]
        {*}$command
    }
    close $file
    lassign $::env(CTS_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    estimate_parasitics -$::env(ROUTED_SPEF)
} else {
    read_spef $::env(ROUTED_SPEF)
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# midway between the early and the late rising arrival, or "" where the clock does not reach
proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc is_gate {cell} {
    string match *lgcp* [get_property $cell ref_name]
}

set macro $::env(LINE_BUFFER_MACRO)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set corner_object [sta::cmd_corner]

# register clock pins of each clock
set sinks [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    set shut 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $macro || [is_gate $cell]} {
            continue
        }
        set value [mid_arrival $pin]
        if {$value eq ""} {
            incr shut
            continue
        }
        lappend values [list [get_full_name $pin] $value]
        dict set sinks [get_full_name $pin] [list $name $value]
    }
    if {[llength $values] == 0} {
        fail "clock $name reaches no register clock pin"
    }
    set values [lsort -real -index 1 $values]
    lassign [lindex $values 0] low_pin low
    lassign [lindex $values end] high_pin high
    say [format "%s %s clock %-5s %6d register pins (%d without a clock here), %.3f to %.3f ns, skew %.4f ns" \
        $mode $corner $name [llength $values] $shut $low $high [expr {$high - $low}]]
    say "    earliest $low_pin, latest $high_pin"
    puts $rows [join [list skew $mode $corner $name [llength $values] $shut \
        [format %.4f $low] [format %.4f $high] [format %.4f [expr {$high - $low}]] $low_pin $high_pin] "\t"]
    foreach row $values {
        puts $rows [join [list sink $mode $corner $name {*}$row] "\t"]
    }
}

# subtrees of the clock gates
# The walk goes from a gate's output through buffers and inverters to the register pins, and stops
# at the next gate, whose subtree is its own. The free part of each clock is the walk from its port.
proc net_load {net} {
    $net capacitance $::corner_object max
}

proc walk {start_net} {
    set flops 0
    set levels {}
    set low ""
    set high ""
    set load 0.0
    set load_driver ""
    set cells 0
    set clocks {}
    set xs {}
    set ys {}
    set queue [list [list $start_net 0 ""]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net level driver
        set cap [net_load $net]
        if {$cap > $load} {
            set load $cap
            set load_driver $driver
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $::sinks $name]} {
                lassign [dict get $::sinks $name] clock value
                if {$clock ni $clocks} {
                    lappend clocks $clock
                }
                incr flops
                lappend levels $level
                set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
                if {$low eq "" || $value < $low} {
                    set low $value
                }
                if {$high eq "" || $value > $high} {
                    set high $value
                }
                continue
            }
            set cell [get_cells -of_objects $pin]
            set ref [get_property $cell ref_name]
            if {[is_gate $cell] || ![regexp {^sg13g2_(buf|inv|dly)} $ref]} {
                continue
            }
            incr cells
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}] \
                "[get_full_name $cell] $ref"]
        }
    }
    if {$flops == 0} {
        return [list - 0 - - - - - - $cells -]
    }
    set span [format "%.0fx%.0f" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    list [join $clocks ,] $flops [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
        [format %.4f $low] [format %.4f $high] [format %.4f [expr {$load * 1e12}]] $load_driver $cells $span
}

say ""
say "clock gate subtrees: flops, levels from the gate's output to them, their arrivals, largest load"
set format "%-42s %-5s %6s %5s %5s %7s %7s %7s %9s %7s %10s  %s"
say [format $format gate clock flops "lv lo" "lv hi" "gate ns" "min ns" "max ns" "load pF" cells "span um" \
    "driver of that load"]
set gates {}
foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_property $clock sources]] {
        lappend gates [list "([get_name $clock] free)" [get_nets -of_objects $port] "-"]
    }
}
foreach cell [get_cells -hierarchical *] {
    if {[is_gate $cell]} {
        set clk_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set in_arrival [mid_arrival $clk_pin]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend gates [list [get_full_name $cell] [get_nets -of_objects $output] \
            [expr {$in_arrival eq "" ? "-" : [format %.4f $in_arrival]}]]
    }
}
foreach gate $gates {
    lassign $gate name net in_arrival
    set result [walk $net]
    lassign $result clocks flops level_low level_high low high load driver cells span
    say [format $format $name $clocks $flops $level_low $level_high $in_arrival $low $high $load $cells $span \
        $driver]
    puts $rows [join [list gate $mode $corner $name $in_arrival {*}$result] "\t"]
}
close $rows
say "clock_skew $mode $corner: PASS"
