# ECO on the routed database: copied cones, swept gates, scan and placement

source flow/load.tcl
read_db $::env(ECO_START)
read_constraints propagated
source $::env(ECO_RESULTS)/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# nets and cells
set new_nets [dict create]
proc net_of {kind name} {
    global block new_nets
    if {$kind eq "routed"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name is not in the routed design"
        }
        return $net
    }
    if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
            error "eco: new net $name is already in the routed design"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}

set new_insts {}
foreach cell $::eco_cells {
    lassign $cell name master
    lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}
set flop_siblings [dict create]
foreach flop $::eco_flops {
    lassign $flop name master sibling
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_insts $inst
    dict set flop_siblings $inst [$block findInst $sibling]
}
foreach connection $::eco_connections {
    lassign $connection name pin kind net_name
    [[$block findInst $name] findITerm $pin] connect [net_of $kind $net_name]
}

# changed registers
# The old data net of each changed register goes to the sweep, the new cone takes its place.
set touched [dict create]
set sweep {}
foreach connection $::eco_rewired {
    lassign $connection name pin kind net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $kind $net_name]
    lappend sweep [$old getName]
}

# dead gates
# A net with no load left loses its driver if that is a plain gate, and the gate's inputs are looked at
# in turn. Registers, clock gates, macros and ports always stay.
proc is_load {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm getIoType] eq "INPUT" && ![string match sg13g2_antenna* [$master getName]]}]
}
proc is_gate {inst} {
    set name [[$inst getMaster] getName]
    return [expr {![string match sg13g2_*df* $name] && ![string match sg13g2_slgcp* $name]
        && ![[$inst getMaster] isBlock]}]
}
set removed {}
while {[llength $sweep] > 0} {
    set net [$block findNet [lindex $sweep end]]
    set sweep [lrange $sweep 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
            incr loads
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$loads > 0} {
        dict set touched [$net getName] 1
        continue
    }
    if {$driver ne "NULL" && ![is_gate $driver]} {
        dict set touched [$net getName] 1
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && $input ne $net && ![$input isSpecial]} {
                lappend sweep [$input getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead cells removed"

# scan
# Each added flop goes into the chain of the register whose clock it shares, right ahead of it.
foreach inst [dict keys $flop_siblings] {
    set sibling [dict get $flop_siblings $inst]
    set scan_in [[$sibling findITerm SCD] getNet]
    [$sibling findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$sibling findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    dict set touched [$scan_in getName] 1
    puts "eco: [$inst getName] scans ahead of [$sibling getName]"
}

# places
# Each new cell starts at the mean place of the cells it connects to, over a few rounds so that cells
# among new ones settle too. Nets with many pins say little about where a cell belongs.
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst [$inst getLocation]
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
                    lassign [dict get $placed $neighbour] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set placed $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed $inst]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[dict get $placed $inst]
    $inst setPlacementStatus PLACED
}

# room
# The filler cells go, every cell but the new ones is locked while those are legalized, and the rows
# are filled again afterwards.
set fillers_before 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers_before
    }
}
remove_fillers

set new_set [dict create]
foreach inst $new_insts {
    dict set new_set $inst 1
}
# The release's cells stay locked through routing and repair, and the repair stage frees them again.
foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# early repair
# The copied cones come with the drive strengths that synthesis chose for short wires, and the blank
# bit fans out to every pixel bit. Slew, load and setup are repaired on placement estimates here, where
# only the new cells and new buffers can change.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement

# The repair adds and removes cells of its own, so the new cells are taken again as those not locked.
set new_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend new_insts $inst
    }
}

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# routes
# Every net with a new, moved or lost pin loses its wires and is routed again.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [llength $new_insts] cells added, $rerouted nets to route"
global_route -end_incremental

set report [open $::env(ECO_RESULTS)/7_1_patch.rpt w]
puts $report "cells added      [llength $new_insts]"
puts $report "cells removed    [llength $removed]"
puts $report "fillers before   $fillers_before"
puts $report "nets to route    $rerouted"
puts $report "removed: [lsort $removed]"
close $report

write_db $::env(ECO_RESULTS)/7_1_patch.odb
