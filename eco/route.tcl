# ECO, metal only: the changed nets routed on Metal2 and Metal3, with every other wire held
#
# The router moves wires of nets it was not asked to route, clock trunks included. In this session,
# read from the patched DEF, every other net is made special with its wire as special shapes, and
# the metal fill on Metal1 to Metal3 leaves the area of the change. A tapped net is held the same
# way, and its new pin and the old pin nearest to it go to a branch net of their own, with the held
# shapes over that old pin's cell left out so that the router can reach it. Only the routes of the
# changed nets and branches are taken from here; the splice puts them into the patched DEF.

source flow/load.tcl
read_def $::env(ECO_RESULTS)/8_1_patch.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports

# nets to route
set whole [dict create]
set branches [dict create]
set routes [open $results/8_1_patch_routes.txt]
while {[gets $routes line] >= 0} {
    set rest [lassign $line kind name]
    if {$kind eq "whole"} {
        dict set whole $name 1
    } else {
        dict set branches $name [lindex $rest 0]
    }
}
close $routes

# area of the change
set xs {}
set ys {}
proc add_pin {inst_name} {
    global block xs ys
    set box [[$block findInst $inst_name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
foreach name [dict keys $whole] {
    foreach iterm [[$block findNet $name] getITerms] {
        add_pin [[$iterm getInst] getName]
    }
}
dict for {name branch} $branches {
    foreach pin $branch {
        lassign $pin inst pin_name anchor anchor_pin
        add_pin $inst
        add_pin $anchor
    }
}
set margin [expr {round($::env(ECO_ROUTE_MARGIN) * $dbu)}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts [format "eco: area of the change (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap v $area {expr {double($v) / $dbu}}]]
set area_file [open $results/8_2_route_area.txt w]
puts $area_file [lmap v $area {expr {double($v) / $dbu}}]
close $area_file

# fill out of the way
set low_layers {}
foreach name {Metal1 Metal2 Metal3} {
    lappend low_layers [$tech findLayer $name]
}
lassign $area area_x0 area_y0 area_x1 area_y1
set fills_removed 0
foreach fill [$block getFills] {
    if {[lsearch $low_layers [$fill getTechLayer]] < 0} {
        continue
    }
    set box [$fill getRect]
    if {[$box xMax] > $area_x0 && [$box xMin] < $area_x1 && [$box yMax] > $area_y0 && [$box yMin] < $area_y1} {
        odb::dbFill_destroy $fill
        incr fills_removed
    }
}
puts "eco: $fills_removed fill shapes on Metal1 to Metal3 out of the area"

# held wires
proc hold_wire {net {clear {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set held [odb::dbSWire_create $net FIXED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set inside 0
        foreach box $clear {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $held [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $held [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $held [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $whole $name]} {
        continue
    }
    set clear {}
    if {[dict exists $branches $name]} {
        set branch [odb::dbNet_create $block eco_branch_$name]
        foreach pin [dict get $branches $name] {
            lassign $pin inst pin_name anchor anchor_pin
            foreach {inst_name pin_name} [list $inst $pin_name $anchor $anchor_pin] {
                set iterm [[$block findInst $inst_name] findITerm $pin_name]
                $iterm disconnect
                $iterm connect $branch
            }
            set box [[$block findInst $anchor] getBBox]
            lappend clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    incr held_shapes [hold_wire $net $clear]
    $net setSpecial
    incr held_nets
}
puts "eco: $held_nets nets held with $held_shapes shapes"

# routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $reports/8_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER)

# Cutting the held shapes over an anchor's cell leaves small pieces, which the router reads as
# minimum-area misses on the held net. Those shapes are whole again in the spliced DEF, so only a
# violation on a routed net counts.
set routed_nets [dict create]
foreach name [dict keys $whole] {
    dict set routed_nets $name 1
}
foreach name [dict keys $branches] {
    dict set routed_nets eco_branch_$name 1
}
set violations 0
set held_violations 0
foreach marker [[$block findMarkerCategory DRC] getAllMarkers] {
    set routed 0
    foreach source [$marker getSources] {
        if {[$source getObjectType] eq "dbNetObj" && [dict exists $routed_nets [$source getName]]} {
            set routed 1
        }
    }
    if {$routed} {
        incr violations
    } else {
        incr held_violations
    }
}
puts "eco: $violations router violations on the routed nets, $held_violations on held shapes alone"
if {$violations > 0} {
    error "eco: the changed nets do not route clean"
}
# The held shapes leave again, so that the DEF holds the routed nets' wires alone.
foreach net [$block getNets] {
    if {[$net getSWires] ne ""} {
        $net destroySWires
    }
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net clearSpecial
    }
}
write_def $results/8_2_route.def
