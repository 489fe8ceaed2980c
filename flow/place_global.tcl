# Global placement and scan chains

source [file join [file dirname [info script]] load.tcl]
open_stage 2_3_pdn
set_sram_clock_advance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# reset synchronizer at the core centre
# Its output resets every clk flop, over 15,000 of them, and its recovery paths were the longest in
# the block when it sat by the rst_n pin at the east edge. From the centre its tree spans half the die.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {int($::env(RESET_SYNC_REGION) * $dbu / 2)}]
set region [odb::dbRegion_create $block reset_sync]
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]
set group [odb::dbGroup_create $region reset_sync]
foreach inst [$block getInsts] {
    if {[string match "u_reset_sync.*" [$inst getName]]} {
        $group addInst $inst
    }
}

source [file join [file dirname [info script]] capture_place.tcl]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The capture flops were held only while the rest was placed. Legalization and repair may move them.
foreach inst $capture_flops {
    $inst setPlacementStatus PLACED
}

# The spare flops are stitched with the rest, so the spares come ahead of stitching.
source [file join [file dirname [info script]] spares.tcl]

# clock domain of each scan flop
set domain [register_clocks]
proc clock_of {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $::domain $name]} {
        error "scan: $name is clocked by neither clk nor hclk"
    }
    dict get $::domain $name
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        clock_of $inst
        lappend flops $inst
    }
}

# synchronizer stages
# A first stage is a flop whose data comes straight from a port or from a flop of the other clock,
# and whose output goes to one flop of its own clock alone. Buffers and inverters may stand between,
# and placement strings dozens of them along a long wire such as rst_n. The first stage is stitched
# right ahead of its second stage, so that its output reaches nothing new and no chain ends on it.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc data_load {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net "NULL"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set net [$output getNet]
            }
        }
    }
    return ""
}

set second_stage [dict create]
foreach flop $flops {
    set next [data_load [$flop findITerm Q]]
    if {$next eq "" || [clock_of $next] ne [clock_of $flop]} {
        continue
    }
    set source [data_source [$flop findITerm D]]
    if {$source eq "port" || ($source ne "" && [clock_of $source] ne [clock_of $flop])} {
        dict set second_stage [$flop getName] $next
    }
}
puts "scan: [dict size $second_stage] synchronizer first stages kept ahead of their second stage"
dict for {first second} $second_stage {
    puts "scan:   $first -> [$second getName]"
}

# stitch units, a flop or a synchronizer pair, by clock
set paired [dict create]
dict for {first second} $second_stage {
    dict set paired [$second getName] 1
}
set units [dict create clk {} hclk {}]
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $paired $name]} {
        continue
    }
    lassign [$flop getLocation] x y
    if {[dict exists $second_stage $name]} {
        set members [list $flop [dict get $second_stage $name]]
    } else {
        set members [list $flop]
    }
    dict lappend units [clock_of $flop] [list [expr {$x / $dbu}] [expr {$y / $dbu}] $members]
}

# Chains are shared between the clocks in proportion to their flops.
set total [llength $flops]
set hclk_flops 0
foreach flop $flops {
    if {[clock_of $flop] eq "hclk"} {
        incr hclk_flops
    }
}
set hclk_chains [expr {max(1, int(round(double($::env(SCAN_CHAINS)) * $hclk_flops / $total)))}]
set chain_counts [dict create clk [expr {$::env(SCAN_CHAINS) - $hclk_chains}] hclk $hclk_chains]

# Each clock's flops are cut into chains of equal length by recursive bisection across the longer
# side of their bounding box.
proc bisect {units count} {
    if {$count == 1} {
        return [list $units]
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $units]
    set low_count [expr {$count / 2}]
    set weight 0
    foreach unit $sorted {
        incr weight [llength [lindex $unit 2]]
    }
    set target [expr {double($weight) * $low_count / $count}]
    set low {}
    set taken 0
    foreach unit $sorted {
        if {$taken >= $target} {
            break
        }
        lappend low $unit
        incr taken [llength [lindex $unit 2]]
    }
    set high [lrange $sorted [llength $low] end]
    return [concat [bisect $low $low_count] [bisect $high [expr {$count - $low_count}]]]
}

# Within a chain the flops are taken in a serpentine of horizontal stripes, whose height
# sqrt(3 W H / n) keeps the sum of the stripe runs and the zigzags within them least.
# The spare flops of a chain's area close the chain, still in serpentine order. Their clock gate is
# shut in the function, so there they launch nothing, and a flop behind one would have an untimed
# scan input. At the end they feed only the scan output's gate, which scan_en holds at 0.
set chains {}
dict for {clock count} $chain_counts {
    foreach group [bisect [dict get $units $clock] $count] {
        set xs [lmap unit $group {lindex $unit 0}]
        set ys [lmap unit $group {lindex $unit 1}]
        set x_low [tcl::mathfunc::min {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_low)}]
        set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_low)}]
        set stripe [expr {sqrt(3.0 * $width * $height / [llength $group])}]
        set keyed {}
        foreach unit $group {
            lassign $unit x y
            set row [expr {int(($y - $y_low) / $stripe)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $unit]
        }
        set order {}
        set spares {}
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            foreach flop [lindex $entry 2 2] {
                if {[dict exists $spare_flops [$flop getName]]} {
                    lappend spares $flop
                } else {
                    lappend order $flop
                }
            }
        }
        lappend order {*}$spares
        if {[llength $order] > $::env(SCAN_MAX_CHAIN_LENGTH)} {
            error "scan: a $clock chain of [llength $order] flops is over $::env(SCAN_MAX_CHAIN_LENGTH)"
        }
        lappend chains [list [expr {$y_low + $height / 2}] $clock $order]
    }
}

# Chains go to the scan ports in the order of height, since the ports run up the east edge in order.
proc port_height {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
set ports {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    lappend ports [list [port_height "scan_in\[$index\]"] $index]
}
set port_indices [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]

set scan_enable [[$block findBTerm scan_en] getNet]
set core_right [[$block getCoreArea] xMax]
set gate_master [[ord::get_db] findMaster $::env(SCAN_GATE_CELL)]
foreach chain [lsort -real -index 0 $chains] index $port_indices {
    lassign $chain height clock order

    # scan input
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $in_port connect $previous
    }

    # flops
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low: its driver goes, and the port takes the chain's end gated by scan_en.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                set driving 0
                foreach other [$driver getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set driving 1
                    }
                }
                if {!$driving} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        if {[llength [$out_net getITerms]] > 0 || [llength [$out_net getBTerms]] > 1} {
            $out_port disconnect
            set out_net "NULL"
        }
    }
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_$index"]
        $out_port connect $out_net
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $out_net
    set box [[lindex [$out_port getBPins] 0] getBBox]
    $gate setLocation [expr {$core_right - [$gate_master getWidth]}] [$box yMin]
    $gate setPlacementStatus PLACED

    set spare_count [llength [lmap flop $order {expr {[dict exists $spare_flops [$flop getName]] ? 1 : [continue]}}]]
    puts "scan: chain $index ($clock) [llength $order] flops, $spare_count of them spare"
}

write_db $::env(RESULTS_DIR)/3_1_global.odb
