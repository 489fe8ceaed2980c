# Parasitics by corner, as sign-off reads them

# Sign-off extracts once with the kit's nominal rules and reads the capacitance of that SPEF scaled by
# corner, with every cut at the technology LEF's resistance. The platform's setRC.tcl gives the cuts a
# tenth of that, so its via values are never used here.
proc rc_corner {scene} {
    expr {[string match *slow $scene] ? "slow" : "fast"}
}

proc rc_scale {scene} {
    set corner [rc_corner $scene]
    return $::env([string toupper $corner]_RC_SCALE)
}

# estimates
# Each scene gets the platform's wire values with its corner's capacitance scale.
proc set_corner_rc {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set wires [lsearch -all -inline -regexp [split [read $file] \n] {^set_(layer_rc -layer|wire_rc) }]
    close $file
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach command $wires {
            set at [expr {[lsearch $command -capacitance] + 1}]
            lset command $at [expr {[lindex $command $at] * [rc_scale $name]}]
            {*}$command -corner $name
        }
        foreach {layer ohms} $::env(VIA_RESISTANCE) {
            set_layer_rc -corner $name -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }
}

# extraction
# Extraction takes the cuts' resistance from the database.
proc set_via_resistance {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::env(VIA_RESISTANCE) {
        [$tech findLayer $layer] setResistance $ohms
    }
}

proc corner_spef {spef corner} {
    return [file rootname $spef]_$corner.spef
}

# A corner's copy differs from the nominal SPEF only in its capacitance unit.
proc write_corner_spef {spef scaled corner} {
    set in [open $spef]
    set out [open $scaled w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    set found 0
    while {!$found && [gets $in line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT [rc_scale $corner] PF"
            set found 1
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
        error "$spef has no line *C_UNIT 1 PF to scale"
    }
}

# Sign-off's extraction passes over metal fill, while this one counts it as floating metal, which gave
# 2.5% more capacitance on this block. A stage takes the fill out of its session before it extracts,
# once the database is written.
proc remove_fill {} {
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
    }
}

# The nominal SPEF and a copy for each corner beside it
proc extract_spef {spef} {
    set_via_resistance
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        write_corner_spef $spef [corner_spef $spef $corner] $corner
    }
}

proc read_corner_spefs {spef} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        read_spef -corner $name [corner_spef $spef [rc_corner $name]]
    }
}

# Extraction rules with every capacitance scaled. Resistance tables and values stay.
proc write_scaled_rules {rules scaled scale} {
    set in [open $rules]
    set out [open $scaled w]
    set number {[-+0-9.e]+}
    set table ""
    set rows 0
    while {[gets $in line] >= 0} {
        regexp {^Metal \d+ (\w+)} $line -> table
        if {$table ne "RESOVER" && [regexp "^($number) ($number) ($number) ($number)\$" $line -> \
            distance coupling fringe resistance]} {
            set line "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
            incr rows
        }
        puts $out $line
    }
    close $in
    close $out
    if {$rows == 0} {
        error "$rules holds no capacitance table that could be scaled"
    }
}

# The tree's own clock wire, at each corner's capacitance scale
proc set_clock_wire_rc {resistance capacitance} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set_wire_rc -clock -corner $name -resistance $resistance \
            -capacitance [expr {$capacitance * [rc_scale $name]}]
    }
}
