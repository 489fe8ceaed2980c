# Global placement and scan chains

source [file join [file dirname [info script]] load.tcl]

# Global placement runs without the bounds on the reset's port branch. Missed by far before the
# branch is placed, they took the timing weight from the GRAM outputs, whose flops then went to
# their logic, 360 um from the pins.
read_db $::env(RESULTS_DIR)/2_3_pdn.odb
read_constraints ideal 0
set_sram_clock_advance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# reset synchronizer between the GRAM enable pins
# host_ready, gram_rd_en, gram_wr_en, sd_valid and sd_line fall through their flops' clear pins at the
# reset edge. That path starts at the synchronizer's clock pin and must reach the GRAM pins within
# about 1.4 ns, the port budget less the clock's spread. On the domain's reset tree, over 15,000
# pins, the five arrived up to 2.4 ns late (release 3.0 layout). So the synchronizer sits by the GRAM
# enables, and the five clear pins get their own copy of the test-mode mux and the inverter behind it.
# From placement on, reset_bounds.tcl bounds the assertion at their clear pins. The rest of the tree
# keeps its recovery margin from here.
set port_flops {}
foreach pattern $::env(RESET_PORT_FLOPS) {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "reset: [llength $found] flops match $pattern, not one"
    }
    lappend port_flops {*}$found
}
set tree_net [[[lindex $port_flops 0] findITerm RESET_B] getNet]
foreach flop $port_flops {
    if {[[$flop findITerm RESET_B] getNet] ne $tree_net} {
        error "reset: [$flop getName] is not on the reset tree"
    }
}
set root [[$tree_net getFirstOutput] getInst]
set mux [[[[$root findITerm A] getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$root getMaster] getName]] || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    error "reset: the tree starts at [$root getName] and [$mux getName], not at an inverter behind a mux"
}

# copies of the mux and the inverter
set port_mux [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_PORT_MUX_CELL)] reset_port_mux]
foreach pin {A0 A1 S} {
    [$port_mux findITerm $pin] connect [[$mux findITerm $pin] getNet]
}
set port_select [odb::dbNet_create $block reset_port_select]
[$port_mux findITerm X] connect $port_select
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_PORT_ROOT_CELL)] reset_port_root]
set port_net [odb::dbNet_create $block reset_port_n]
[$port_root findITerm A] connect $port_select
[$port_root findITerm Y] connect $port_net
foreach flop $port_flops {
    set pin [$flop findITerm RESET_B]
    $pin disconnect
    $pin connect $port_net
}
# The steps would otherwise take the copies for duplicates and merge them back.
set_dont_touch [get_cells {reset_port_mux reset_port_root}]
puts "reset: [llength $port_flops] port flops on [$port_net getName], behind [$port_mux getName] and [$port_root getName]"

proc pin_box {name} {
    [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox
}
proc port_of {flop} {
    foreach bterm [[[$flop findITerm Q] getNet] getBTerms] {
        return [$bterm getName]
    }
    error "reset: [$flop getName] drives no port"
}
set core [$block getCoreArea]
set centre_x [expr {([[pin_box gram_rd_en] xMin] + [[pin_box gram_wr_en] xMin]) / 2}]
set half [expr {int($::env(RESET_SYNC_REGION) * $dbu / 2)}]
set top [$core yMax]

# buffer chains to the far flops
# The source-driver flags lie 2.8 mm from here and host_ready 1.0 mm. On a long net, repair buffers
# for slew every 170 um or so, which came to 0.7 ns a millimetre. A flop further than one step gets a
# chain of strong buffers, one a step, which placement spreads along the way, and the chain is held
# as it is.
set chain_master [[ord::get_db] findMaster $::env(RESET_CHAIN_CELL)]
set chain_step [expr {$::env(RESET_CHAIN_STEP) * $dbu}]
set chains [dict create]
foreach flop $port_flops {
    set box [pin_box [port_of $flop]]
    set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $top)}]
    set count [expr {int(ceil(double($distance) / $chain_step)) - 1}]
    if {$count > 0} {
        dict lappend chains $count $flop
    }
}
dict for {count flops} $chains {
    set net $port_net
    set names {}
    for {set index 1} {$index <= $count} {incr index} {
        set name reset_chain_${count}_$index
        set buffer [odb::dbInst_create $block $chain_master $name]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_n]
        [$buffer findITerm X] connect $net
        lappend names $name
    }
    foreach flop $flops {
        set pin [$flop findITerm RESET_B]
        $pin disconnect
        $pin connect $net
    }
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets [lmap name $names {string cat $name _n}]]
    puts "reset: $count buffers to [join [lmap flop $flops {$flop getName}] {, }]"
}
set region [odb::dbRegion_create $block reset_sync]
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$top - 2 * $half}] [expr {$centre_x + $half}] $top
set group [odb::dbGroup_create $region reset_sync]
foreach inst [$block getInsts] {
    if {[string match "u_reset_sync.*" [$inst getName]]} {
        $group addInst $inst
    }
}
foreach inst [list $mux $root $port_mux $port_root] {
    $group addInst $inst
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
