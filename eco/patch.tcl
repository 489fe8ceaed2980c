# ECO, metal only: the patch's gates on spares of one island, and the nets that change

source flow/load.tcl
read_db $::env(ECO_START)
source $::env(ECO_GATES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_\d+_(low_\d+|high)$} [$net getName]]}
}

# free spares by island
# A spare is free while every input sits on its island's tie nets and its output drives nothing.
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+_(\w+)$} [$inst getName] -> island kind]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
            set free 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {[lsearch $::env(ECO_SKIP_SPARES) [$inst getName]] >= 0} {
        set free 0
    }
    if {$free} {
        dict lappend islands [scan $island %d] [list $kind $inst]
    }
}

# nets that the patch reads or cuts
set used_nets {}
foreach gate $::eco_gates {
    foreach {pin name} [lrange $gate 2 end] {
        if {[$block findNet $name] ne "NULL"} {
            lappend used_nets [$block findNet $name]
        }
    }
}
set cut_pins {}
foreach cut $::eco_cuts {
    lassign $cut inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: no pin $inst_name/$pin_name"
    }
    lappend cut_pins [$inst findITerm $pin_name]
}
foreach net $used_nets {
    if {[$net getWire] eq "NULL"} {
        error "eco: [$net getName] has no wire in the start database"
    }
}

# island
# The island that is nearest, by the sum of each used net's nearest pin and each cut pin, and that
# still holds every kind the patch needs.
set needed [dict create]
foreach gate $::eco_gates {
    dict incr needed [lindex $gate 0]
}
set best ""
set best_cost 0
foreach island [lsort -integer [dict keys $islands]] {
    set counts [dict create]
    set members [dict get $islands $island]
    foreach member $members {
        dict incr counts [lindex $member 0]
    }
    set complete 1
    dict for {kind count} $needed {
        if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
            set complete 0
        }
    }
    if {!$complete} {
        continue
    }
    set here [centre [lindex $members 0 1]]
    set cost 0
    foreach net $used_nets {
        set nearest {}
        foreach iterm [$net getITerms] {
            lappend nearest [distance $here [centre [$iterm getInst]]]
        }
        incr cost [tcl::mathfunc::min {*}$nearest]
    }
    foreach iterm $cut_pins {
        incr cost [distance $here [centre [$iterm getInst]]]
    }
    if {$best eq "" || $cost < $best_cost} {
        set best $island
        set best_cost $cost
    }
}
if {$best eq ""} {
    error "eco: no island holds the patch's gates"
}
puts [format "eco: island %d, %.0f um from the patch's pins in all" $best [expr {double($best_cost) / $dbu}]]

# spares for the gates
set spares [dict get $islands $best]
set assigned {}
foreach gate $::eco_gates {
    set kind [lindex $gate 0]
    set index [lsearch -index 0 $spares $kind]
    lappend assigned [lindex $spares $index 1]
    set spares [lreplace $spares $index $index]
}

# connections
# Spare inputs leave their tie nets, outputs drive the patch's nets, and each cut pin moves to the
# patch net named for it.
set new_nets [dict create]
proc patch_net {name} {
    global block new_nets
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    set net [odb::dbNet_create $block $name]
    dict set new_nets $name $net
    return $net
}

set rerouted [dict create]
set tapped [dict create]
foreach gate $::eco_gates inst $assigned {
    set pins [lassign $gate kind output]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect [patch_net $output]
        }
    }
    foreach {pin name} $pins {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        dict set rerouted [$tie getName] 1
        $iterm disconnect
        set existing [expr {[$block findNet $name] ne "NULL" && ![dict exists $new_nets $name]}]
        $iterm connect [patch_net $name]
        if {$existing} {
            dict lappend tapped $name $iterm
        }
    }
}
foreach cut $::eco_cuts iterm $cut_pins {
    set old [$iterm getNet]
    dict set rerouted [$old getName] 1
    $iterm disconnect
    $iterm connect [patch_net [lindex $cut 2]]
}

# wires
# A cut net and a tie net lose their wire and are routed again whole, so their wire must lie on
# Metal1 to Metal3. A tapped net keeps its wire, and only the branch to its new pin is routed, from
# the net's nearest old pin.
set low_layers {Metal1 Via1 Metal2 Via2 Metal3}
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

set listing [open $results/8_1_patch_nets.tsv w]
puts $listing [join {net use layers_before pins} \t]
foreach name [lsort [dict keys $rerouted]] {
    set net [$block findNet $name]
    set layers [wire_layers $net]
    foreach layer $layers {
        if {[lsearch $low_layers $layer] < 0} {
            error "eco: $name, which is routed again whole, has wire on $layer"
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $listing [join [list $name whole [join [lsort $layers] ,] [llength [$net getITerms]]] \t]
}
foreach name [lsort [dict keys $new_nets]] {
    puts $listing [join [list $name new - [llength [[$block findNet $name] getITerms]]] \t]
}

set routes [open $results/8_1_patch_routes.txt w]
foreach name [lsort [dict keys $rerouted]] {
    puts $routes "whole $name"
}
foreach name [lsort [dict keys $new_nets]] {
    puts $routes "whole $name"
}
foreach name [lsort [dict keys $tapped]] {
    if {[dict exists $rerouted $name]} {
        continue
    }
    set net [$block findNet $name]
    set new_pins [dict get $tapped $name]
    set branch {}
    foreach iterm $new_pins {
        set here [centre [$iterm getInst]]
        set anchor ""
        foreach old [$net getITerms] {
            if {[lsearch $new_pins $old] >= 0} {
                continue
            }
            set gap [distance $here [centre [$old getInst]]]
            if {$anchor eq "" || $gap < $anchor_gap} {
                set anchor $old
                set anchor_gap $gap
            }
        }
        lappend branch [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [[$anchor getInst] getName] [[$anchor getMTerm] getName]]
    }
    puts $routes [list branch $name $branch]
    puts $listing [join [list $name tapped [join [lsort [wire_layers $net]] ,] [llength [$net getITerms]]] \t]
}
close $routes
close $listing

# report
set report [open $results/8_1_patch.rpt w]
puts $report [format "island %d" $best]
puts $report [format "%-24s %-16s %-24s %10s %10s  %s" spare cell output x_um y_um inputs]
foreach gate $::eco_gates inst $assigned {
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %-16s %-24s %10.2f %10.2f  %s" [$inst getName] [[$inst getMaster] getName] \
        [lindex $gate 1] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lrange $gate 2 end]]
}
puts $report "nets routed again whole: [lsort [dict keys $rerouted]]"
puts $report "new nets: [lsort [dict keys $new_nets]]"
puts $report "tapped nets: [lsort [lmap name [dict keys $tapped] {expr {[dict exists $rerouted $name] ? [continue] : $name}}]]"
close $report

write_db $results/8_1_patch.odb
write_def $results/8_1_patch.def
