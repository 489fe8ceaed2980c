# Spare cells: islands of tied-off gates and scan flops spread over the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            error "spares: $name is barred by DONT_USE_CELLS"
        }
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: the kit has no cell $name"
    }
    return $master
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc cell_areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
        } else {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    list $cells $macros
}

lassign [cell_areas $block] cells_before macro_area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# island contents
set gate_kinds {}
foreach {name count} $::env(SPARE_GATES) {
    lappend gate_kinds [spare_master $name] $count
}
set flop_master [spare_master $::env(SPARE_FLOP_CELL)]
set gate_master [spare_master $::env(SPARE_CLOCK_GATE_CELL)]
set low_master [spare_master $::env(SPARE_TIE_LOW_CELL)]
set high_master [spare_master $::env(SPARE_TIE_HIGH_CELL)]
set tie_fanout $::env(SPARE_TIE_FANOUT)

set contents {}
set tied_low 0
foreach {master count} $gate_kinds {
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend contents $master
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr tied_low
            }
        }
    }
}
for {set copy 0} {$copy < $::env(SPARE_FLOPS)} {incr copy} {
    lappend contents $flop_master
}
incr tied_low $::env(SPARE_FLOPS)
set low_ties [expr {($tied_low + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {$::env(SPARE_FLOPS) > 0 ? 1 : 0}]
set layout [concat $contents [lrepeat $low_ties $low_master] [lrepeat $high_ties $high_master]]

# island outline
# The cells are shared over three rows, widest first into the shortest row, so an island is about
# 25 x 11 um and legalization moves its neighbours rather than scattering it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island_rows 3
set row_widths [lrepeat $island_rows 0]
set widths [lmap master $layout {$master getWidth}]
set offsets [lrepeat [llength $layout] {}]
foreach index [lsort -integer -decreasing -indices $widths] {
    set row [lindex [lsort -integer -indices $row_widths] 0]
    lset offsets $index [list [lindex $row_widths $row] $row]
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $widths $index]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]
set island_height [expr {$island_rows * $row_height}]

set row_orient [dict create]
foreach core_row [$block getRows] {
    lassign [$core_row getOrigin] row_x row_y
    dict set row_orient $row_y [$core_row getOrient]
}

# keep-outs of the macros and their halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
}

proc snap {value origin pitch} {
    expr {$origin + int(round(double($value - $origin) / $pitch)) * $pitch}
}

# Island corners start on an even grid over the core. An island that lands on a macro or its halo
# moves up or down to the nearer free side, which for the grid rows over the line buffers is the
# lane band or the north band.
proc island_corner {x y} {
    set core [$::block getCoreArea]
    set x [snap [expr {$x - $::island_width / 2}] [$core xMin] $::site_width]
    set y [snap [expr {$y - $::island_height / 2}] [$core yMin] $::row_height]
    for {set step 0} {$step < 8} {incr step} {
        set moved 0
        foreach keep_out $::keep_outs {
            lassign $keep_out x_low y_low x_high y_high
            if {$x < $x_high && $x + $::island_width > $x_low && $y < $y_high && $y + $::island_height > $y_low} {
                set up [expr {int(ceil(double($y_high - [$core yMin]) / $::row_height)) * $::row_height + [$core yMin]}]
                set down [expr {int(floor(double($y_low - $::island_height - [$core yMin]) / $::row_height)) \
                    * $::row_height + [$core yMin]}]
                if {$down < [$core yMin] || ($up + $::island_height <= [$core yMax] && $up - $y < $y - $down)} {
                    set y $up
                } else {
                    set y $down
                }
                set moved 1
            }
        }
        if {!$moved} {
            return [list $x $y]
        }
    }
    error "spares: no free place for an island near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
}

proc place_spare {inst x y} {
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc tie_net {name master inst_name} {
    set tie [odb::dbInst_create $::block $master $inst_name]
    set net [odb::dbNet_create $::block $name]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $tie setDoNotTouch 1
    lappend ::tie_nets $net
    list $tie $net
}

set tie_nets {}

# clock gate of the spare flops
# Both its enable and its test enable take scan_en, so the spare flops clock only while the chains
# shift and their tree is quiet in the function. An enable tied low would do the same in silicon,
# but the sign-off timer then reads the gate's output as constant whatever the test enable, and the
# spare flops would be untimed in shift mode too. The gate sits at the core centre, near the end of
# the clk trunk.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_clock [odb::dbNet_create $block spare_clock]
set clock_gate [odb::dbInst_create $block $gate_master spare_clock_gate]
[$clock_gate findITerm CLK] connect $clock_net
[$clock_gate findITerm GATE] connect $scan_enable
[$clock_gate findITerm SCE] connect $scan_enable
[$clock_gate findITerm GCLK] connect $spare_clock
set centre_x [snap [expr {([$core xMin] + [$core xMax]) / 2}] [$core xMin] $site_width]
set centre_y [snap [expr {([$core yMin] + [$core yMax]) / 2}] [$core yMin] $row_height]
place_spare $clock_gate $centre_x $centre_y

# islands
lassign $::env(SPARE_ISLANDS) columns rows
file mkdir $::env(RESULTS_DIR)/reports
set listing [open $::env(RESULTS_DIR)/reports/3_1_spares.tsv w]
puts $listing "island\tx_um\ty_um\tinstance\tcell"
puts $listing [format "-\t%.2f\t%.2f\t%s\t%s" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
    [$clock_gate getName] [$gate_master getName]]
set spare_flops [dict create]
set island 0
set moved_islands {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set grid_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set grid_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
        lassign [island_corner $grid_x $grid_y] island_x island_y
        if {abs($island_y + $island_height / 2 - $grid_y) > $row_height} {
            lappend moved_islands $island
        }
        set prefix [format "spare_%02d" $island]

        set ties {}
        set low_nets {}
        for {set index 0} {$index < $low_ties} {incr index} {
            lassign [tie_net ${prefix}_low_$index $low_master ${prefix}_tie_low_$index] tie net
            lappend ties $tie
            lappend low_nets $net
        }
        set high_net "NULL"
        if {$high_ties} {
            lassign [tie_net ${prefix}_high $high_master ${prefix}_tie_high] tie high_net
            lappend ties $tie
        }

        # The tied pins of an island are shared out over its low ties, at most SPARE_TIE_FANOUT each.
        # A spare flop's reset is tied off rather than put on the clk domain's reset. It holds nothing
        # that the function reads, and reset pins spread over the whole die would load the reset tree,
        # whose recovery paths are the block's longest. A metal fix moves the pin onto the reset that
        # its new register needs. The flops get no dont_touch, which would stop the tree builder.
        set low_pins 0
        set spares {}
        set index 0
        foreach master $contents {
            set kind [string map {sg13g2_ ""} [$master getName]]
            set inst [odb::dbInst_create $block $master ${prefix}_${index}_$kind]
            incr index
            lappend spares $inst
            if {$master eq $flop_master} {
                [$inst findITerm D] connect [lindex $low_nets [expr {$low_pins / $tie_fanout}]]
                incr low_pins
                [$inst findITerm RESET_B] connect $high_net
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm CLK] connect $spare_clock
                dict set spare_flops [$inst getName] 1
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [lindex $low_nets [expr {$low_pins / $tie_fanout}]]
                    incr low_pins
                }
            }
            $inst setDoNotTouch 1
        }

        foreach inst [concat $spares $ties] offset $offsets {
            lassign $offset x_offset row_offset
            set y [expr {$island_y + $row_offset * $row_height}]
            place_spare $inst [expr {$island_x + $x_offset}] $y
            puts $listing [format "%d\t%.2f\t%.2f\t%s\t%s" $island [expr {double($island_x + $x_offset) / $dbu}] \
                [expr {double($y) / $dbu}] [$inst getName] [[$inst getMaster] getName]]
        }
        incr island
    }
}
close $listing

# A net is held only once its pins are on it.
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# utilization with and without the spares
lassign [cell_areas $block] cells_after
set spare_area [expr {$cells_after - $cells_before}]
puts [format "spares: %d islands of %d cells (%.1f um2 each, %.2f x %.2f um), %d moved off a macro (%s)" \
    $island [llength $layout] [expr {($spare_area - [master_area $gate_master]) / $island}] \
    [expr {double($island_width) / $dbu}] [expr {double($island_height) / $dbu}] [llength $moved_islands] \
    [join $moved_islands ", "]]
puts [format "spares: %.0f um2 of spares = %.2f%% of %.0f um2 of standard cells" \
    $spare_area [expr {100.0 * $spare_area / $cells_before}] $cells_before]
puts [format "spares: utilization without spares (%.0f + %.0f) / %.0f = %.2f%%, with spares (%.0f + %.0f) / %.0f = %.2f%%" \
    $cells_before $macro_area $core_area [expr {100.0 * ($cells_before + $macro_area) / $core_area}] \
    $cells_after $macro_area $core_area [expr {100.0 * ($cells_after + $macro_area) / $core_area}]]
