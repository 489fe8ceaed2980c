# Clock gates split by the place of their flops
#
# A gate whose flops lie far apart gets a subtree of long nets, which the tree builder balances on its
# own wire estimate and which the router then takes round the SRAMs on the upper layers. The lane gates
# reach over about 1,900 x 950 um, from the north band across the SRAM row into the lane band, and
# their flops were the latest after routing. Each such gate is cloned: its flops are cut at the middle
# of the longer side, and across the north SRAM row, until each part spans at most CLOCK_GATE_SPAN
# um either way and lies on one side of that row. Each part gets a copy of the gate cell at the middle
# of its flops, with the same clock, enable and test-enable nets, named after the original. The
# original keeps the first part. Placement is legalized afterwards.

proc gate_sinks {net gate} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $gate && [$iterm getIoType] eq "INPUT"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Parts of a list of {iterm x y}, each within the span and on one side of the row line.
proc split_part {items span row_line} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set above [lmap item $items {expr {[lindex $item 2] >= $row_line ? $item : [continue]}}]
    if {[llength $above] > 0 && [llength $above] < [llength $items]} {
        set below [lmap item $items {expr {[lindex $item 2] < $row_line ? $item : [continue]}}]
        return [concat [split_part $above $span $row_line] [split_part $below $span $row_line]]
    }
    if {$dx <= $span && $dy <= $span} {
        return [list $items]
    }
    # cut at the middle of the longer side, so that a few far flops part from the rest at once
    if {$dx >= $dy} {
        set cut [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set index 1
    } else {
        set cut [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set index 2
    }
    set low [lmap item $items {expr {[lindex $item $index] <= $cut ? $item : [continue]}}]
    set high [lmap item $items {expr {[lindex $item $index] > $cut ? $item : [continue]}}]
    concat [split_part $low $span $row_line] [split_part $high $span $row_line]
}

proc split_clock_gates {span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]

    # The north SRAM row's lower edge: flops above it lie in the north band.
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set row_line [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bottom [[$inst getBBox] yMin]
            if {$bottom > $middle && $bottom < $row_line} {
                set row_line $bottom
            }
        }
    }

    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    set split 0
    foreach gate $gates {
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set items {}
        foreach iterm [gate_sinks $net $gate] {
            lappend items [list $iterm {*}[iterm_xy $iterm]]
        }
        if {[llength $items] < 2} {
            continue
        }
        set parts [split_part $items $span $row_line]
        if {[llength $parts] == 1} {
            continue
        }
        incr split
        set master [$gate getMaster]
        set name [$gate getName]
        set number 0
        foreach part $parts {
            set xs [lmap item $part {lindex $item 1}]
            set ys [lmap item $part {lindex $item 2}]
            set x [expr {round([tcl::mathop::+ 0.0 {*}$xs] / [llength $xs])}]
            set y [expr {round([tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}]
            if {$number == 0} {
                set cell $gate
            } else {
                set cell [odb::dbInst_create $block $master ${name}_part$number]
                foreach mterm [$master getMTerms] {
                    set pin [$mterm getName]
                    if {$pin eq "GCLK" || [$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set from [[$gate findITerm $pin] getNet]
                    if {$from ne "NULL"} {
                        [$cell findITerm $pin] connect $from
                    }
                }
                set part_net [odb::dbNet_create $block ${name}_part${number}_gclk]
                $part_net setSigType CLOCK
                [$cell findITerm GCLK] connect $part_net
                foreach item $part {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $part_net
                }
                incr clones
            }
            $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $cell setPlacementStatus PLACED
            incr number
        }
        puts [format "clock_gates: %s split in %d parts of %s flops" $name [llength $parts] \
            [join [lmap part $parts {llength $part}] ", "]]
    }
    global_connect
    puts "clock_gates: $split of [llength $gates] clock gates split, $clones copies added"
}
