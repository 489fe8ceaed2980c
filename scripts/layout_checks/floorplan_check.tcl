# Outline, floorplan, pin and scan checks

set report [open $::env(CHECK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

set items 0
set failures 0
proc item {ok name text} {
    incr ::items
    if {!$ok} {
        incr ::failures
    }
    say [format "%-4s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc finish {} {
    if {$::failures > 0} {
        say "floorplan_check: FAIL, $::failures of $::items items"
        exit 1
    }
    say "floorplan_check: PASS"
    exit 0
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc plain_name {name} {
    string map {\\ ""} $name
}

foreach file [concat $::env(SYNTH_NETLIST_FILES) $::env(SCAN_DESIGN) $::env(PLACED_DESIGN)] {
    if {![file exists $file]} {
        item 0 inputs "$file is missing"
        finish
    }
}

# utilization of the netlist
# The synthesized netlist is summed as it will be placed, every flop at its scan twin's area, and
# divided by the fixed core of the settings. Port buffers, the tree and repair come later and are not in.
set bound $::env(FLOORPLAN_MAX_UTILIZATION)
foreach lef [concat $::env(LAYOUT_TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach netlist $::env(SYNTH_NETLIST_FILES) {
    read_verilog $netlist
}
link_design $::env(DESIGN_NAME)
set db [ord::get_db]
set block [ord::get_db_block]

set cell_area 0.0
set macro_area 0.0
set missing_twins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_df* [$master getName]]} {
        set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {$twin eq "NULL"} {
            lappend missing_twins [$master getName]
        } else {
            set master $twin
        }
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign [lmap value $::env(CORE_AREA) {expr {round($value * [$block getDbUnitsPerMicron])}}] core_x0 core_y0 core_x1 core_y1
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set room [expr {$bound / 100.0 * $core_area - $cell_area - $macro_area}]
item [expr {$utilization <= $bound && [llength $missing_twins] == 0}] "netlist area" \
    [format "(%.0f cells + %.0f macros) / %.0f core um2 = %.2f%%, at most %.1f%% (%.0f um2 %s it), %s%% at the freeze%s" \
    $cell_area $macro_area $core_area $utilization $bound [expr {abs($room)}] [expr {$room < 0 ? "over" : "under"}] \
    $::env(CORE_UTILIZATION) [expr {[llength $missing_twins] ? ", no scan twin of [lsort -unique $missing_twins]" : ""}]]
ord::clear

# utilization of the database after the scan swap
# The same bound on the laid core, with the scan cells in place. A flop left without scan fails it.
read_db $::env(SCAN_DESIGN)
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_df* [$master getName]]} {
        incr plain_flops
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
item [expr {$utilization <= $bound && $plain_flops == 0}] utilization \
    [format "(%.0f cells + %.0f macros) / %.0f core um2 = %.2f%%, %d flops without scan, at most %.1f%%" \
    $cell_area $macro_area $core_area $utilization $plain_flops $bound]
ord::clear

# placed design
if {[file extension $::env(PLACED_DESIGN)] eq ".def"} {
    read_lef $::env(LAYOUT_TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(PLACED_DESIGN)
} else {
    read_db $::env(PLACED_DESIGN)
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# outline
# The die must be exactly 2:1 in database units, hold whole rows and sites, and leave margins that are
# whole routing pitches (0.48 um across, 0.42 um up).
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set dbu [$block getDbUnitsPerMicron]
set grid_ok [expr {[$core dx] % $site_dbu == 0 && [$core dy] % $row_dbu == 0
    && ([$core xMin] - [$die xMin]) % round(0.48 * $dbu) == 0 && ([$die xMax] - [$core xMax]) % round(0.48 * $dbu) == 0
    && ([$core yMin] - [$die yMin]) % round(0.42 * $dbu) == 0 && ([$die yMax] - [$core yMax]) % round(0.42 * $dbu) == 0}]
item [expr {[$die dx] == 2 * [$die dy] && $grid_ok && $::env(DIE_ASPECT_RATIO) == 2}] "die aspect" \
    [format "%.2f x %.2f um = %.0f um2, %.4f:1 (plan exactly 2:1), %s rows and %s sites%s, setting %s" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    [expr {double([$core dy]) / $row_dbu}] [expr {double([$core dx]) / $site_dbu}] \
    [expr {$grid_ok ? ", margins on the pitches" : ", off the grid"}] $::env(DIE_ASPECT_RATIO)]

set laid [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set settings [lmap value [concat $::env(DIE_AREA) $::env(CORE_AREA)] {expr {round($value * $dbu)}}]
item [expr {$laid eq $settings}] "fixed outline" \
    [format "die %.2f %.2f %.2f %.2f, core %.2f %.2f %.2f %.2f um (settings %s and %s)" \
    {*}[lmap value $laid {microns $value}] $::env(DIE_AREA) $::env(CORE_AREA)]

# line buffers
# The pin edge of each SRAM is measured from its placed pins, whatever the orientation says.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc pin_edge {inst} {
    set box [$inst getBBox]
    set edges [dict create]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [list \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr edges $nearest
    }
    return [dict keys $edges]
}

set line_buffers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LINE_BUFFER_MACRO)
        && [regexp {^u_lb([0-5])\.} [plain_name [$inst getName]] -> index]} {
        dict set line_buffers $index $inst
    }
}
if {[dict size $line_buffers] != 6} {
    item 0 "line buffers" "found [dict size $line_buffers] of u_lb0 to u_lb5"
    finish
}

set macro_height [microns [[[dict get $line_buffers 0] getMaster] getHeight]]
set north_bottom [expr {$core_top - $::env(NORTH_BAND) - $macro_height}]
set core_middle [expr {($core_left + $core_right) / 2}]
foreach index {0 1 2 3 4 5} {
    set inst [dict get $line_buffers $index]
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    switch [expr {$index % 3}] {
        0 {
            set column west
            set column_ok [expr {abs($left - $core_left) <= $site_width}]
        }
        1 {
            set column centre
            set column_ok [expr {abs(($left + $right) / 2 - $core_middle) <= $site_width}]
        }
        2 {
            set column east
            set column_ok [expr {abs($right - $core_right) <= $site_width}]
        }
    }
    if {$index < 3} {
        set row "north row"
        set row_ok [expr {abs($bottom - $north_bottom) <= $row_height}]
        set facing south
    } else {
        set row "south edge"
        set row_ok [expr {abs($bottom - $core_bottom) <= $row_height}]
        set facing north
    }
    set edges [pin_edge $inst]
    set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
    item [expr {$column_ok && $row_ok && $edges eq $facing && $placed}] "u_lb$index" \
        [format "(%.2f, %.2f) %s, %s %s, pins face %s (plan %s %s, pins %s)" \
        $left $bottom [$inst getOrient] [expr {$row_ok ? $row : "off the $row"}] \
        [expr {$column_ok ? $column : "not $column"}] [join $edges /] $row $column $facing]
}

# keep-outs around the line buffers
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set dbu [$block getDbUnitsPerMicron]
set keep_outs {}
dict for {index inst} $line_buffers {
    set box [$inst getBBox]
    lappend keep_outs [list u_lb$index \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out name x_low y_low x_high y_high
        if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
            lappend intruders "[plain_name [$inst getName]] in $name"
        }
    }
}
item [expr {[llength $intruders] == 0}] keep-outs \
    [format "%d cells within %s x %s um of a line buffer%s" [llength $intruders] $halo_x $halo_y \
    [expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]

# pin edges
proc planned_edge {name} {
    regsub {\[[0-9]+\]$} $name "" base
    switch -glob -- $base {
        gram_* {
            return north
        }
        host_* - hclk - hresetn - hsel - haddr - htrans - hwrite - hsize - hwdata - hready - hreadyout -
        hresp - hrdata {
            return west
        }
        sd_* - tcon_* {
            return south
        }
        clk - rst_n - test_mode - scan_en - scan_in - scan_out {
            return east
        }
    }
    return none
}

set lb3 [[dict get $line_buffers 3] getBBox]
set lb4 [[dict get $line_buffers 4] getBBox]
set lb5 [[dict get $line_buffers 5] getBBox]
set west_gap [list [microns [$lb3 xMax]] [microns [$lb4 xMin]]]
set east_gap [list [microns [$lb4 xMax]] [microns [$lb5 xMin]]]
set edge_count [dict create]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set plan [planned_edge $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach bpin $bpins {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
        } else {
            set edge inside
        }
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$edge ne $plan} {
            lappend misplaced "$name $edge (plan $plan)"
        } elseif {[regexp {^sd_data\[([0-9]+)\]$} $name -> bit]} {
            set gap [expr {$bit < 60 ? "west" : "east"}]
            lassign [set ${gap}_gap] gap_left gap_right
            if {$x < $gap_left || $x > $gap_right} {
                lappend misplaced [format "%s at x %.2f (plan %s gap)" $name $x $gap]
            }
        }
        dict incr edge_count $edge
    }
}
item [expr {[llength $misplaced] == 0}] "pin edges" \
    [format "%s; sd_data 0-59 in %.0f-%.0f um, 60-119 in %.0f-%.0f um%s" \
    [join [lmap {edge count} $edge_count {string cat "$count $edge"}] ", "] {*}$west_gap {*}$east_gap \
    [expr {[llength $misplaced] ? "; [llength $misplaced] off: [join [lrange $misplaced 0 5] {, }]" : ""}]]

# routing layers
# Block pins, SRAM pins and any signal wire already in the database must lie on Metal1 to Metal5,
# and so must every layer that the flow's settings give the router and the pin placer.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_faults {}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    if {$::env($variable) ni $allowed} {
        lappend layer_faults "$variable=$::env($variable)"
    }
}
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict incr pin_layers $layer
            if {$layer ni $allowed} {
                lappend layer_faults "[$bterm getName] on $layer"
            }
        }
    }
}
dict for {index inst} $line_buffers {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getName] ni $allowed} {
                    lappend layer_faults "u_lb$index/[$mterm getName] on [$layer getName]"
                }
            }
        }
    }
}

set wire_shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        incr wire_shapes
        if {[$layer getName] ni $allowed} {
            lappend layer_faults "[plain_name [$net getName]] on [$layer getName]"
        }
    }
}
item [expr {[llength $layer_faults] == 0}] "routing layers" \
    [format "block pins on %s, %d signal wire shapes, routing %s-%s, clocks from %s, pins %s/%s%s" \
    [join [lsort [dict keys $pin_layers]] /] $wire_shapes $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) \
    $::env(MIN_CLOCK_ROUTING_LAYER) $::env(IO_PLACER_H) $::env(IO_PLACER_V) \
    [expr {[llength $layer_faults] ? "; outside Metal1-Metal5: [join [lrange $layer_faults 0 5] {, }]" : ""}]]

# scan chains
# Each chain is traced from its scan input through the SCD pins, across any buffers and inverters
# that repair put in, to the gate that drives its scan output.
set domain [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [get_full_name $cell] [get_name $clock]
    }
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]
}

proc scan_loads {net end_inst} {
    set loads {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD" || $inst eq $end_inst} {
                    lappend loads $inst
                } elseif {[is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $loads
}

proc output_gate {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master_name]} {
        lappend flops $inst
        if {![string match sg13g2_sdf* $master_name]} {
            lappend plain_flops [plain_name [$inst getName]]
        }
    }
}

# A sync_2ff instance shows as a pair of flops named meta and q under one path.
set registers [dict create]
foreach flop $flops {
    set name [plain_name [$flop getName]]
    regexp {^([^$]*)} $name -> register
    dict set registers $register $name
}
set first_stages [dict create]
dict for {register name} $registers {
    if {[regexp {^(.*)\.meta(\[[0-9]+\])?$} $register -> path bit] && [dict exists $registers "$path.q$bit"]} {
        dict set first_stages $name 1
    }
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        lappend scan_inputs [$bterm getName]
    }
}
set broken_chains {}
set mixed_chains {}
set synchronizer_ends {}
set lengths {}
set chains_by_clock [dict create]
set scanned [dict create]
foreach input $scan_inputs {
    regexp {\[([0-9]+)\]} $input -> index
    set output [$block findBTerm "scan_out\[$index\]"]
    set gate [expr {$output eq "NULL" ? "NULL" : [output_gate $output]}]
    if {$gate eq "NULL"} {
        lappend broken_chains "chain $index has no driven scan_out"
        continue
    }
    set net [[$block findBTerm $input] getNet]
    set chain {}
    set clocks [dict create]
    set complete 0
    while {1} {
        set loads [scan_loads $net $gate]
        if {[llength $loads] != 1} {
            lappend broken_chains "chain $index has [llength $loads] scan loads after [llength $chain] flops"
            break
        }
        set inst [lindex $loads 0]
        if {$inst eq $gate} {
            set complete 1
            break
        }
        set name [plain_name [$inst getName]]
        if {[dict exists $scanned $name]} {
            lappend broken_chains "chain $index meets $name a second time"
            break
        }
        dict set scanned $name $index
        lappend chain $name
        dict set clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}] 1
        set net [[$inst findITerm Q] getNet]
    }
    if {!$complete} {
        continue
    }
    lappend lengths [llength $chain]
    if {[dict size $clocks] != 1 || [dict exists $clocks none]} {
        lappend mixed_chains "chain $index on [join [dict keys $clocks] +]"
    } else {
        dict incr chains_by_clock [dict keys $clocks]
    }
    if {[llength $chain] > 0 && [dict exists $first_stages [lindex $chain end]]} {
        lappend synchronizer_ends "chain $index ends on [lindex $chain end]"
    }
}

proc listed {prefix faults} {
    if {[llength $faults] == 0} {
        return ""
    }
    return "; [string trimleft "$prefix [join [lrange $faults 0 5] {; }]"]"
}

set chain_count [llength $scan_inputs]
item [expr {$chain_count == 32 && $::env(SCAN_CHAINS) == 32 && [llength $lengths] == 32}] "scan chains" \
    [format "%d scan inputs, %d chains traced to their scan output, setting %s, plan 32%s" \
    $chain_count [llength $lengths] $::env(SCAN_CHAINS) [listed "" $broken_chains]]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set length_ok [expr {[llength $lengths] > 0 && $longest <= 1000 && $::env(SCAN_MAX_CHAIN_LENGTH) <= 1000}]
item $length_ok "chain length" \
    [format "%d to %d flops, setting %s, plan at most 1000" $shortest $longest $::env(SCAN_MAX_CHAIN_LENGTH)]
item [expr {[llength $mixed_chains] == 0 && [dict size $chains_by_clock] > 0}] "chain clocks" \
    [format "%s%s" [join [lmap {clock count} $chains_by_clock {string cat "$count $clock chains"}] ", "] \
    [listed "mixed:" $mixed_chains]]
set stage_names [lmap name [dict keys $first_stages] {regsub {\$.*} $name ""}]
item [expr {[llength $synchronizer_ends] == 0 && [dict size $first_stages] > 0}] "chain ends" \
    [format "%d synchronizer first stages (%s), %d at a chain end%s" [dict size $first_stages] \
    [join $stage_names ", "] [llength $synchronizer_ends] [listed "" $synchronizer_ends]]

set unscanned {}
foreach flop $flops {
    set name [plain_name [$flop getName]]
    if {![dict exists $scanned $name]} {
        lappend unscanned $name
    }
}
set scan_ok [expr {[llength $plain_flops] == 0 && [llength $unscanned] == 0 && [llength $flops] > 0}]
item $scan_ok "every flop scanned" \
    [format "%d flops, %d without scan, %d in chains%s" [llength $flops] [llength $plain_flops] \
    [dict size $scanned] [listed "outside:" $unscanned]]

finish
