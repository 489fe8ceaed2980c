# Capture flops behind their pins
#
# The flops that take gram_rd_data and the SRAMs' read data went to their loads in the lane band, up to
# 1,000 um from the pin, and the long wire ahead of them cost 0.3 to 0.5 ns on paths that the GRAM
# and SRAM budgets already fill. Each one is put in the rows next to its pin, at the pin's x, and held
# there while the rest is placed, so the long wire moves behind the flop, where a whole cycle is left.

set capture_block [ord::get_db_block]
set capture_dbu [$capture_block getDbUnitsPerMicron]

# The flop whose D pin the net of a pin drives, or nothing when the net reaches anything else
proc capture_flop {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
        return ""
    }
    return $inst
}

# Rows that hold an x span, nearest the edge first
proc capture_rows {edge_y side count x_min x_max} {
    set rows {}
    foreach row [$::capture_block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x_min || [$box xMax] < $x_max} {
            continue
        }
        if {$side eq "below" && [$box yMax] <= $edge_y} {
            lappend rows [list [expr {$edge_y - [$box yMax]}] $row]
        } elseif {$side eq "above" && [$box yMin] >= $edge_y} {
            lappend rows [list [expr {[$box yMin] - $edge_y}] $row]
        }
    }
    lmap entry [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {lindex $entry 1}
}

# Packs flops into the rows in order of their pins' x. A flop takes the row where it lands nearest
# its pin, and a row's cost grows with its distance from the edge so that the first row fills first.
proc place_captures {name targets rows} {
    if {[llength $rows] == 0} {
        error "capture: no rows for $name"
    }
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set ends {}
    foreach row $rows {
        lappend ends [[$row getBBox] xMin]
    }
    set worst 0
    foreach target [lsort -integer -index 1 $targets] {
        lassign $target inst pin_x
        set width [[$inst getMaster] getWidth]
        set best {}
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row [lindex $rows $index]
            set origin [[$row getBBox] xMin]
            set want [expr {$pin_x - $width / 2}]
            set x [expr {$origin + int(ceil(double(max($want, [lindex $ends $index]) - $origin) / $site_width)) * $site_width}]
            if {$x + $width > [[$row getBBox] xMax]} {
                continue
            }
            set cost [expr {abs($x - $want) + $index * $row_height}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $x]
            }
        }
        if {$best eq ""} {
            error "capture: no room for [$inst getName] in the rows of $name"
        }
        lassign $best cost index x
        set row [lindex $rows $index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset ends $index [expr {$x + $width}]
        set worst [expr {max($worst, abs($x + $width / 2 - $pin_x))}]
        lappend ::capture_flops $inst
    }
    puts [format "capture: %s, %d flops in %d rows, at most %.1f um from their pins across" \
        $name [llength $targets] [llength $rows] [expr {double($worst) / $::capture_dbu}]]
}

set capture_flops {}
set capture_rows_per_group $::env(CAPTURE_ROWS)

# GRAM read data, in the top rows under the north pins
set targets {}
set skipped 0
foreach bterm [$capture_block getBTerms] {
    if {![string match {gram_rd_data*} [$bterm getName]]} {
        continue
    }
    set inst [capture_flop [$bterm getNet]]
    if {$inst eq ""} {
        incr skipped
        continue
    }
    set box [$bterm getBBox]
    lappend targets [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set core [$capture_block getCoreArea]
place_captures gram_rd_data $targets \
    [capture_rows [$core yMax] below $capture_rows_per_group [$core xMin] [$core xMax]]
puts "capture: gram_rd_data, $skipped pins drive no single flop and are left"

# SRAM read data, in the rows along each macro's pin edge
foreach inst [$capture_block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LINE_BUFFER_MACRO)} {
        continue
    }
    set macro_box [$inst getBBox]
    set targets {}
    set skipped 0
    foreach iterm [$inst getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set flop [capture_flop [$iterm getNet]]
        if {$flop eq ""} {
            incr skipped
            continue
        }
        set box [$iterm getBBox]
        lappend targets [list $flop [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    # Pins on the lower edge face south (R0), on the upper edge north (MX).
    if {[$inst getOrient] eq "R0"} {
        set rows [capture_rows [$macro_box yMin] below $capture_rows_per_group [$macro_box xMin] [$macro_box xMax]]
    } else {
        set rows [capture_rows [$macro_box yMax] above $capture_rows_per_group [$macro_box xMin] [$macro_box xMax]]
    }
    place_captures [$inst getName] $targets $rows
    if {$skipped > 0} {
        puts "capture: [$inst getName], $skipped read data pins drive no single flop and are left"
    }
}
