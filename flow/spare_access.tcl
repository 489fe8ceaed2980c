# Access to the pins of the spare cells

# The router's own access search is asked, in a scratch session made as the ECO's routing session is
# made, since that search is what refused a spare in release 2.2 and a geometric test of ours would
# have to repeat its via and spacing rules. Every net is held with its wire as fixed special shapes,
# and the unconnected spare pins are put on a net for each island. A spare pin on a net is reached
# by that net's own wire, which the router drew clean against the others, so an ECO that moves the
# pin to a new net can land where that wire did.
source [file join [file dirname [info script]] .. tools router_access.tcl]

proc spare_pins_without_access {design report_file} {
    ord::clear
    read_db $design
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The ECO takes the fill out of the area of a change before it routes.
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }

    # spare pins
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
    }
    if {[llength $spares] == 0} {
        error "spare_access: $design holds no spare instance"
    }
    set loose [dict create]
    set wired_pins 0
    foreach inst $spares {
        $inst setDoNotTouch 0
        set group [expr {[regexp {^spare_([0-9]+)_} [$inst getName] -> island] ? $island : "other"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                dict set loose "[$inst getName]/[[$iterm getMTerm] getName]" [list $group $iterm]
            } else {
                incr wired_pins
            }
        }
    }

    # held wires
    set held_nets 0
    set held_shapes 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set held [odb::dbSWire_create $net FIXED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    if {[$shape getTechVia] ne "NULL"} {
                        odb::dbSBox_create $held [$shape getTechVia] $x $y NONE
                    } else {
                        odb::dbSBox_create $held [$shape getVia] $x $y NONE
                    }
                } else {
                    odb::dbSBox_create $held [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                        [$shape yMax] NONE
                }
                incr held_shapes
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held_nets
    }

    # The router looks for a way into every pin of the nets that it routes before it routes any, and
    # names at most 20 pins without one a call. The pins that it named leave their net and it is asked
    # again until every pin without access is named.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set blocked {}
    set untested [dict keys $loose]
    set rounds 0
    while {[llength $untested] > 0} {
        incr rounds
        if {$rounds > 40} {
            error "spare_access: [llength $untested] pins still untested after 40 rounds"
        }

        # A net of one pin is not routed, so a pin alone in its island joins the lone ones, and a last
        # single pin joins another net or, failing that, a pin already known to be without access.
        set groups [dict create]
        foreach pin $untested {
            dict lappend groups [lindex [dict get $loose $pin] 0] $pin
        }
        set nets [dict create]
        set lone {}
        dict for {group pins} $groups {
            if {[llength $pins] > 1} {
                dict set nets spare_access_$group $pins
            } else {
                lappend lone {*}$pins
            }
        }
        set partner {}
        if {[llength $lone] > 1} {
            dict set nets spare_access_lone $lone
        } elseif {[llength $lone] == 1} {
            if {[dict size $nets] > 0} {
                set first [lindex [dict keys $nets] 0]
                dict lappend nets $first {*}$lone
            } elseif {[llength $blocked] > 0} {
                set partner [lindex $blocked 0]
                dict set nets spare_access_lone [concat $lone [list $partner]]
            } else {
                error "spare_access: $lone is the only unconnected spare pin, and a net of one pin is not routed"
            }
        }
        set scratch {}
        dict for {name pins} $nets {
            set net [odb::dbNet_create $block $name]
            foreach pin $pins {
                [lindex [dict get $loose $pin] 1] connect $net
            }
            lappend scratch $net
        }

        global_route -allow_congestion
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter 0 -no_timing -skip_antennas -verbose 0 \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)} message]
        set log [utl::teeStringEnd]

        lassign [router_access_failures $log $failed $message] all_named count
        set named {}
        foreach pin $all_named {
            if {$pin eq $partner} {
                continue
            }
            if {![dict exists $loose $pin]} {
                error "spare_access: the router names $pin, which is no unconnected spare pin"
            }
            lappend named $pin
        }
        if {$failed && $partner ne ""} {
            incr count -1
        } elseif {!$failed} {
            set count [llength $named]
        }
        if {[llength $named] == 0 && $count > 0} {
            error "spare_access: the router counts $count pins without access and names none"
        }
        lappend blocked {*}$named
        foreach net $scratch {
            odb::dbNet_destroy $net
        }
        if {$count == [llength $named]} {
            break
        }
        set untested [lmap pin $untested {
            if {$pin in $named} {
                continue
            }
            set pin
        }]
    }

    set report [open $report_file w]
    puts $report [format "spare_access: %d spare instances in %s, %d unconnected pins, %d calls of the router" \
        [llength $spares] $design [dict size $loose] $rounds]
    puts $report [format "spare_access: %d pins reached by the wire of their net, %d nets held with %d shapes" \
        $wired_pins $held_nets $held_shapes]
    foreach pin $blocked {
        set inst [[lindex [dict get $loose $pin] 1] getInst]
        set box [$inst getBBox]
        puts $report [format "no access  %-28s %-16s at (%.2f, %.2f) um" $pin [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    puts $report [format "spare_access: %d pins without access" [llength $blocked]]
    close $report
    puts [format "spare_access: %d of %d unconnected spare pins without access, report %s" \
        [llength $blocked] [dict size $loose] $report_file]
    return $blocked
}
