# Insertion delay of the clk tree, stage by stage, on the routed design at one corner

set corner $::env(CORNER)
set report [open $::env(CHECK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    say "FAIL  $text"
    say "clock_tree $::corner: FAIL"
    exit 1
}

foreach file [list $::env(ROUTED_DESIGN) $::env(ROUTED_SPEF)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(ROUTED_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(ROUTED_SPEF)
if {![get_property [get_clocks clk] is_propagated]} {
    fail "clock clk is not propagated"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set core_width [expr {[$core dx] / double($dbu)}]

proc cell_centre {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_length {net} {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        fail "clock net [get_full_name $net] is not routed"
    }
    expr {[$wire getLength] / double($::dbu)}
}

proc arrival {pin inversions} {
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc has_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    expr {[string is double -strict $value] && abs($value) < 1e6}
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
            return [expr {[string match spare_* [get_full_name $cell]]
                && [has_arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $ref]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}

# tree walk
# Each clock cell is a node, keyed by the name of its input pin. A sink is a flop's CLK or an SRAM's
# A_CLK. Inverters flip the edge, so each pin is read at the transition that the port's rising edge
# makes there.
set port_net [get_nets -of_objects [get_ports clk]]
set wire_length [net_length $port_net]
set queue [list [list $port_net "" 0 0 0.0]]
set nodes {}
set sinks {}
set other_loads 0
set shut_gates {}
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parent inversions depth driver_arrival
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {$parent ne ""} {
        dict set nodes $parent fanout [llength $loads]
    }
    foreach pin $loads {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        set pin_name [get_property $pin lib_pin_name]
        set in_arrival [arrival $pin $inversions]
        set wire_delay [expr {$in_arrival - $driver_arrival}]
        if {$ref eq $::env(LINE_BUFFER_MACRO) || [string match *df* $ref]} {
            if {$pin_name ni {CLK A_CLK}} {
                incr other_loads
                continue
            }
            if {$inversions % 2} {
                fail "$name is clocked on the falling edge"
            }
            set kind [expr {$ref eq $::env(LINE_BUFFER_MACRO) ? "sram" : "flop"}]
            dict set sinks $name [dict create kind $kind parent $parent arrival $in_arrival \
                wire $wire_delay xy [cell_centre $cell]]
            if {$parent ne ""} {
                dict set nodes $parent drives_sink 1
            }
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1} {
            fail "clock cell [get_full_name $cell] ($ref) has [llength $outputs] outputs"
        }
        # The spare flops' gate is shut in the function, so its branch is counted apart and not walked.
        if {[string match spare_* [get_full_name $cell]] && [string match *slgcp* $ref]
                && ![has_arrival $outputs]} {
            lappend shut_gates [get_full_name $cell]
            continue
        }
        set out_inversions [expr {$inversions + [string match *inv* $ref]}]
        set out_arrival [arrival $outputs $out_inversions]
        set out_net [get_nets -of_objects $outputs]
        dict set nodes $name [dict create ref $ref parent $parent depth [expr {$depth + 1}] \
            in $in_arrival out $out_arrival wire $wire_delay fanout 0 drives_sink 0 \
            xy [cell_centre $cell] net [get_full_name $out_net]]
        set wire_length [expr {$wire_length + [net_length $out_net]}]
        lappend queue [list $out_net $name $out_inversions [expr {$depth + 1}] $out_arrival]
    }
}
if {[dict size $sinks] == 0} {
    fail "the walk from port clk found no sink"
}
if {$other_loads > 0} {
    fail "$other_loads flop pins other than CLK hang on the clk tree"
}
set flop_count 0
foreach {name sink} $sinks {
    if {[dict get $sink kind] eq "flop"} {
        incr flop_count
    }
}
set clock_pins 0
set shut_pins 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[has_arrival $pin]} {
        incr clock_pins
    } elseif {[behind_shut_gate $pin]} {
        incr shut_pins
    } else {
        fail "no clock arrival at [get_full_name $pin]"
    }
}
if {[dict size $sinks] != $clock_pins} {
    fail "the walk found [dict size $sinks] sinks, the timer $clock_pins clk register pins"
}

say [format "%s corner, %s with %s, clocks propagated" $corner $::env(ROUTED_DESIGN) $::env(ROUTED_SPEF)]
say [format "clk sinks %d (%d flops, %d SRAMs), clock cells %d, clock wire %.0f um" \
    [dict size $sinks] $flop_count [expr {[dict size $sinks] - $flop_count}] [dict size $nodes] $wire_length]
say [format "spare clock gates shut in the function: %d (%s), with %d register pins behind them" \
    [llength $shut_gates] [join $shut_gates ", "] $shut_pins]

# trunk
# The trunk runs from the port to the first net that feeds more than one load.
set trunk_end ""
set trunk_length [net_length $port_net]
set node [lindex [dict keys $nodes] 0]
while {1} {
    set trunk_end $node
    set trunk_length [expr {$trunk_length + [net_length [get_nets [dict get $nodes $node net]]]}]
    if {[dict get $nodes $node fanout] != 1 || [dict get $nodes $node drives_sink]} {
        break
    }
    set node [get_full_name [lindex [get_pins -of_objects [get_nets [dict get $nodes $node net]] \
        -filter "direction == input"] 0]]
}
say ""
say "trunk from the port to the first branch"
say [format "%-44s %-16s %7s %7s %7s %7s %9s" cell type depth "in ns" "out ns" "wire ns" "x, y um"]
foreach node [dict keys $nodes] {
    set info [dict get $nodes $node]
    say [format "%-44s %-16s %7d %7.3f %7.3f %7.3f %9s" $node [dict get $info ref] [dict get $info depth] \
        [dict get $info in] [dict get $info out] [dict get $info wire] \
        [format "%.0f, %.0f" {*}[dict get $info xy]]]
    if {$node eq $trunk_end} {
        break
    }
}
set trunk_arrival [dict get $nodes $trunk_end out]
say [format "trunk ends at %.3f ns on net %s, fanout %d, trunk wire %.0f um" $trunk_arrival \
    [dict get $nodes $trunk_end net] [dict get $nodes $trunk_end fanout] $trunk_length]

# cells by type and level
say ""
say "clock cells by level and type"
set by_level [dict create]
foreach {node info} $nodes {
    dict update by_level [dict get $info depth] level {
        dict incr level [dict get $info ref]
    }
}
foreach level [lsort -integer [dict keys $by_level]] {
    set counts {}
    foreach {ref count} [dict get $by_level $level] {
        lappend counts "$ref $count"
    }
    say [format "level %2d  %s" $level [join $counts ", "]]
}
set by_type [dict create]
foreach {node info} $nodes {
    dict incr by_type [dict get $info ref]
}
foreach ref [lsort [dict keys $by_type]] {
    say [format "total %-20s %5d" $ref [dict get $by_type $ref]]
}

# insertion of one sink, by part
# Trunk is the port to the trunk's last cell output. Tree cells and tree wires lie between the trunk
# and the leaf buffer, the clock gates apart. The leaf is the cell that drives the sink, and its wire
# the last net.
proc breakdown {name} {
    set sink [dict get $::sinks $name]
    set parts [dict create tree_cells 0.0 tree_wires 0.0 gates 0.0 gate_wires 0.0 levels 0 gated 0]
    set node [dict get $sink parent]
    set leaf $node
    set path {}
    while {$node ne "" && $node ne $::trunk_end} {
        set path [linsert $path 0 $node]
        set node [dict get $::nodes $node parent]
    }
    foreach node $path {
        set info [dict get $::nodes $node]
        set cell_delay [expr {[dict get $info out] - [dict get $info in]}]
        dict incr parts levels
        if {$node eq $leaf} {
            dict set parts leaf_cell $cell_delay
            dict set parts leaf_in_wire [dict get $info wire]
        } elseif {[string match *slgcp* [dict get $info ref]]} {
            dict set parts gates [expr {[dict get $parts gates] + $cell_delay}]
            dict set parts gate_wires [expr {[dict get $parts gate_wires] + [dict get $info wire]}]
            dict set parts gated 1
        } else {
            dict set parts tree_cells [expr {[dict get $parts tree_cells] + $cell_delay}]
            dict set parts tree_wires [expr {[dict get $parts tree_wires] + [dict get $info wire]}]
        }
    }
    dict set parts tree_wires [expr {[dict get $parts tree_wires] + [dict get $parts leaf_in_wire]}]
    dict set parts sink_wire [dict get $sink wire]
    dict set parts arrival [dict get $sink arrival]
    dict set parts leaf_fanout [dict get $::nodes $leaf fanout]
    dict set parts leaf_ref [dict get $::nodes $leaf ref]
    return $parts
}

set flops {}
foreach {name sink} $sinks {
    if {[dict get $sink kind] eq "flop"} {
        set parts [breakdown $name]
        lappend flops [list $name [dict get $sink arrival] $parts {*}[dict get $sink xy]]
    }
}
set flops [lsort -real -index 1 $flops]

proc median_of {rows} {
    lindex $rows [expr {[llength $rows] / 2}]
}

proc pick {filter} {
    set rows {}
    foreach row $::flops {
        lassign $row name arrival parts x y
        if $filter {
            lappend rows $row
        }
    }
    median_of $rows
}

set picks [list \
    earliest [lindex $flops 0] \
    latest [lindex $flops end] \
    median [median_of $flops] \
    "north-east" [pick {$x >= $::centre_x && $y >= $::centre_y}] \
    "south-east" [pick {$x >= $::centre_x && $y < $::centre_y}] \
    "north-west" [pick {$x < $::centre_x && $y >= $::centre_y}] \
    "south-west" [pick {$x < $::centre_x && $y < $::centre_y}] \
    "gated, median" [pick {[dict get $parts gated]}] \
    "free, median" [pick {![dict get $parts gated]}]]

say ""
say "insertion of single flops, ns (trunk up to [dict get $nodes $trunk_end net])"
set row_format "%-14s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s %11s  %s"
say [format $row_format flop arrival trunk "tree c" "tree w" gates "gate w" leaf "leaf w" levels fanout "x, y um" name]
foreach {label row} $picks {
    lassign $row name arrival parts x y
    say [format $row_format $label [format %.3f $arrival] [format %.3f $trunk_arrival] \
        [format %.3f [dict get $parts tree_cells]] [format %.3f [dict get $parts tree_wires]] \
        [format %.3f [dict get $parts gates]] [format %.3f [dict get $parts gate_wires]] \
        [format %.3f [dict get $parts leaf_cell]] [format %.3f [dict get $parts sink_wire]] \
        [dict get $parts levels] [dict get $parts leaf_fanout] [format "%.0f, %.0f" $x $y] $name]
}

# arrival by group
proc group_line {label rows} {
    if {[llength $rows] == 0} {
        say [format "%-30s %6d" $label 0]
        return
    }
    set values {}
    foreach row $rows {
        lappend values [lindex $row 1]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    say [format "%-30s %6d %7.3f %7.3f %7.3f %7.3f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc group_by {title key_script} {
    say ""
    say $title
    say [format "%-30s %6s %7s %7s %7s %7s" group flops "min" "mean" "max" "spread"]
    set groups [dict create]
    foreach row $::flops {
        lassign $row name arrival parts x y
        dict lappend groups [eval $key_script] $row
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
        group_line $key [dict get $groups $key]
    }
}

group_by "flops behind a clock gate or not" {expr {[dict get $parts gated] ? "gated" : "free"}}
group_by "flops by quarter of the core" {
    format "%s%s" [expr {$y >= $::centre_y ? "north" : "south"}] [expr {$x >= $::centre_x ? "-east" : "-west"}]
}
group_by "flops by fifth of the core width, from the west" {
    format "band %d" [expr {min(4, int(5 * ($x - [$::core xMin] / double($::dbu)) / $::core_width))}]
}
group_by "flops by number of cells from the trunk" {format "%2d cells" [dict get $parts levels]}
group_by "flops by leaf cell type" {dict get $parts leaf_ref}
group_by "flops by leaf fanout" {format "fanout %2d" [dict get $parts leaf_fanout]}

# branches of the first split
# Each flop is grouped by the branch below the trunk that it hangs on, and the SRAMs on each branch are
# counted, since their taps are built early.
proc branch_of {node level} {
    set chain {}
    while {$node ne "" && $node ne $::trunk_end} {
        set chain [linsert $chain 0 $node]
        set node [dict get $::nodes $node parent]
    }
    if {[llength $chain] < $level} {
        return ""
    }
    lindex $chain [expr {$level - 1}]
}
set sram_branches [dict create]
say ""
say "SRAM clock pins"
foreach {name sink} $sinks {
    if {[dict get $sink kind] eq "sram"} {
        set parts [breakdown $name]
        say [format "%-40s %7.3f  levels %d  %s" $name [dict get $sink arrival] [dict get $parts levels] \
            [format "%.0f, %.0f um" {*}[dict get $sink xy]]]
        foreach level {1 2 3} {
            dict incr sram_branches "$level [branch_of [dict get $sink parent] $level]"
        }
    }
}
foreach ::branch_level {1 2 3} {
    group_by "flops by branch at level $::branch_level below the trunk (SRAMs on the branch)" {
        set branch [branch_of [dict get [dict get $::sinks $name] parent] $::branch_level]
        if {$branch eq ""} {
            return "above level $::branch_level"
        }
        set key "$::branch_level $branch"
        set srams [expr {[dict exists $::sram_branches $key] ? [dict get $::sram_branches $key] : 0}]
        format "%s (%d)" [dict get [dict get $::nodes $branch] net] $srams
    }
}

# spread by level
# Flops are grouped by their ancestor at each level below the trunk. The spread of the group means
# is the skew that the tree has made down to that level, and the spread inside a group is what is
# left below it.
say ""
say "arrival spread by level below the trunk, ns"
say [format "%5s %8s %12s %14s %14s" level branches "mean spread" "inside, mean" "inside, max"]
for {set level 1} {$level <= 14} {incr level} {
    set groups [dict create]
    foreach row $flops {
        set branch [branch_of [dict get [dict get $sinks [lindex $row 0]] parent] $level]
        if {$branch eq ""} {
            set branch [dict get [dict get $sinks [lindex $row 0]] parent]
        }
        dict lappend groups $branch [lindex $row 1]
    }
    set means {}
    set insides {}
    dict for {branch values} $groups {
        lappend means [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
        lappend insides [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    say [format "%5d %8d %12.3f %14.3f %14.3f" $level [dict size $groups] \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
        [expr {[tcl::mathop::+ 0.0 {*}$insides] / [llength $insides]}] [tcl::mathfunc::max {*}$insides]]
}

# paths of the earliest and latest flops
foreach {label row} [list earliest [lindex $flops 0] latest [lindex $flops end]] {
    set name [lindex $row 0]
    say ""
    say "$label flop $name, arrival [format %.3f [lindex $row 1]] ns"
    say [format "%-44s %-16s %6s %7s %7s %7s %9s" cell type fanout "wire ns" "cell ns" "out ns" "x, y um"]
    set path {}
    set node [dict get [dict get $sinks $name] parent]
    while {$node ne ""} {
        set path [linsert $path 0 $node]
        set node [dict get $nodes $node parent]
    }
    foreach node $path {
        set info [dict get $nodes $node]
        say [format "%-44s %-16s %6d %7.3f %7.3f %7.3f %9s" $node [dict get $info ref] [dict get $info fanout] \
            [dict get $info wire] [expr {[dict get $info out] - [dict get $info in]}] [dict get $info out] \
            [format "%.0f, %.0f" {*}[dict get $info xy]]]
    }
}

say "clock_tree $corner: PASS"
