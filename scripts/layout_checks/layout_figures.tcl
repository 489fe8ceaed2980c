# Utilization and clock figures of the final layout at one corner

set corner $::env(CORNER)
set report [open $::env(CHECK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    say "FAIL  $text"
    say "layout_figures $::corner: FAIL"
    exit 1
}

if {![file exists $::env(ROUTED_DESIGN)]} {
    fail "$::env(ROUTED_DESIGN) is missing"
}

# One corner a session, because pin arrivals are read as the worst over all loaded corners.
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(ROUTED_DESIGN)

# The SDC propagates its clocks when this is set, as the flow has it behind the clock tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets == 0} {
    fail "$::env(ROUTED_DESIGN) has no routed net"
}
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# core utilization
# Cells and macros over the core, with filler and decap cells left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cell_area == 0.0 || $core_area == 0.0} {
    fail "no cells or no core in $::env(ROUTED_DESIGN)"
}
say [format "%s corner, %s, extracted parasitics, clocks propagated" $corner $::env(ROUTED_DESIGN)]
say [format "core utilization %.2f%%: cells %.0f um2 + macros %.0f um2 over core %.0f um2" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# clock arrivals
# Insertion delay is the late arrival of the rising edge at a sink, derates included. Skew is the
# spread of those arrivals over one group of sinks. The SRAM clock pins are kept apart because
# their taps are built about 1 ns early on purpose.
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        # A pin that no clock reaches reads as an infinite arrival.
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    return $values
}

# A register pin without a clock arrival passes only behind the spare flops' clock gate, which is shut
# in the function, found through the tree's buffers and inverters.
proc behind_shut_gate {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
            return 0
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {[string match *slgcp* $ref]} {
            set value [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
            return [expr {[string match spare_* [get_full_name $cell]] && [string is double -strict $value]
                && abs($value) < 1e6}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $ref]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}

set row_format "%-6s %-5s %-6s %6s %8s %8s %8s %8s"
say [format $row_format corner clock sinks count "min ns" "mean ns" "max ns" "skew ns"]
foreach clock {clk hclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "no clock $clock in $::env(SDC_FILE)"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "clock $clock is not propagated"
    }
    set flop_pins {}
    set sram_pins {}
    set shut_pins 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq $::env(LINE_BUFFER_MACRO)} {
            lappend sram_pins $pin
        } elseif {[llength [arrivals [list $pin]]] == 0 && [behind_shut_gate $pin]} {
            incr shut_pins
        } else {
            lappend flop_pins $pin
        }
    }
    if {[llength $flop_pins] == 0} {
        fail "no flop is clocked by $clock"
    }
    set groups [list flops $flop_pins]
    if {[llength $sram_pins] > 0} {
        lappend groups SRAMs $sram_pins
    }
    foreach {group pins} $groups {
        set values [arrivals $pins]
        if {[llength $values] != [llength $pins]} {
            fail "[expr {[llength $pins] - [llength $values]}] $clock $group have no clock arrival"
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
        say [format $row_format $corner $clock $group [llength $values] [format %.3f $low] \
            [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
    }
    if {$shut_pins > 0} {
        say [format "%-6s %-5s %d flops behind the spare clock gate, shut in the function, left out" \
            $corner $clock $shut_pins]
    }
}
say "layout_figures $corner: PASS"
