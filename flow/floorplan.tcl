# Floorplan: outline, line buffers, rows and pins

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area as placed
# Flops are counted at their scan twin's area, since the scan swap after this stage replaces every one
# of them before placement.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die and core are fixed settings. The core must hold whole rows and sites, and its margins must be
# whole routing pitches across (0.48 um) and whole rows up, so that tracks laid from the die's corner
# stay on the cells' grid.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set pitch_x [expr {round(0.48 * $dbu)}]
set site_width [expr {$site_dbu / double($dbu)}]
set row_height [expr {$row_dbu / double($dbu)}]

lassign [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}] die_x0 die_y0 die_x1 die_y1
lassign [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1
set rows [expr {($core_y1 - $core_y0) / $row_dbu}]
set sites [expr {($core_x1 - $core_x0) / $site_dbu}]
if {($core_x1 - $core_x0) % $site_dbu != 0 || ($core_y1 - $core_y0) % $row_dbu != 0
        || ($core_x0 - $die_x0) % $pitch_x != 0 || ($die_x1 - $core_x1) % $pitch_x != 0
        || ($core_y0 - $die_y0) % $row_dbu != 0 || ($die_y1 - $core_y1) % $row_dbu != 0} {
    error "floorplan: core $::env(CORE_AREA) in die $::env(DIE_AREA) is not whole rows and sites\
        with margins on the pitches"
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

# Stop if the rows moved the core off the settings.
set die [$block getDieArea]
set core [$block getCoreArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
        ne [list $die_x0 $die_y0 $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]} {
    error "floorplan: laid die [$die xMin] [$die yMin] [$die xMax] [$die yMax] and core [$core xMin] [$core yMin]\
        [$core xMax] [$core yMax] (dbu) differ from the settings"
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um (%d rows, %d sites)" \
    $cell_area $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $rows $sites]
puts [format "floorplan: die %.2f x %.2f um = %.0f um2, %.4f:1, margins %.2f um across and %.2f um up, utilization %.2f%%" \
    $die_ux $die_uy [expr {$die_ux * $die_uy}] [expr {$die_ux / $die_uy}] \
    [expr {double($core_x0 - $die_x0) / $dbu}] [expr {double($core_y0 - $die_y0) / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

# line buffers
# u_lb0 to u_lb2 face south from under the north band, u_lb3 to u_lb5 face north from the south edge,
# so every SRAM's pin edge looks at the lane band. The outer columns sit flush with the core edge
# because rows beside them would be too narrow to use.
set line_buffers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LINE_BUFFER_MACRO)
        && [regexp {^u_lb([0-5])[./]} [$inst getName] -> index]} {
        dict set line_buffers $index $inst
    }
}
if {[dict size $line_buffers] != 6} {
    error "floorplan: found [dict size $line_buffers] line buffers under u_lb0 to u_lb5, expected 6"
}

set macro_master [[dict get $line_buffers 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 0.5) * $pitch}
}

set column_x [list \
    $core_lx \
    [snap [expr {($core_lx + $core_ux - $macro_width) / 2}] $core_lx $site_width] \
    [expr {$core_ux - $macro_width}]]
set north_y [snap [expr {$core_uy - $::env(NORTH_BAND) - $macro_height}] $core_ly $row_height]
set south_y $core_ly

dict for {index inst} $line_buffers {
    set column [expr {$index % 3}]
    if {$index < 3} {
        set y $north_y
        set orientation R0
    } else {
        set y $south_y
        set orientation MX
    }
    set x [lindex $column_x $column]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# pins
# Release 2.0 keeps the pins of release 1.1 where they are, from a table written from its final DEF.
source $::env(PIN_TABLE)

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
