# Kit views, corners and stage loading

set ::flow_dir [file dirname [info script]]
source [file join [file dirname [info script]] parasitics.tcl]

read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# scan twins of the plain flops
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Until the tree is built only the function is timed. Behind it the clocks are propagated, the port
# budgets count from the tree's mean arrival, and the shift mode is timed beside the function so that
# hold along the chains is repaired too.
proc read_constraints {{clocks ideal} {reset_bounds 1}} {
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
        set_mode func
        read_sdc $::env(SDC_FILE)
        source [file join $::flow_dir reset_bounds.tcl]
        read_sdc -mode shift $::env(SHIFT_SDC_FILE)
        define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
        define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
        set_mode func
    } else {
        read_sdc $::env(SDC_FILE)
        if {$reset_bounds} {
            source [file join $::flow_dir reset_bounds.tcl]
        }
    }
    set_corner_rc
    set_dont_use $::env(DONT_USE_CELLS)
}

proc open_stage {name {clocks ideal}} {
    read_db $::env(RESULTS_DIR)/$name.odb
    read_constraints $clocks
}

# Sign-off reads the parasitics ahead of the constraints, so its port budgets count from the register
# nearest the mean clock arrival on extracted wires. A stage that extracts reads its constraints again
# behind the parasitics, and then the parasitics once more, since a port load set after them is not
# seen until they are read again.
proc time_extracted {spef} {
    extract_spef $spef
    read_corner_spefs $spef
    set_mode func
    read_sdc $::env(SDC_FILE)
    source [file join $::flow_dir reset_bounds.tcl]
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_mode func
    read_corner_spefs $spef
}

# electrical repair
# The constraints hold scan_en and test_mode by case analysis in every mode, so their nets carry no
# slew and repair passes over them, yet sign-off holds them to the slew limit like any net. Their case
# analysis is lifted for the repair and set again after it.
proc repair_electrical {} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 $test_ports
}

# Until the tree is built, the SRAM clock pins are taken to run early by the advance that their taps
# will have, so that read data and SRAM input hold are timed as they will be.
proc set_sram_clock_advance {} {
    set macros [get_cells -filter "ref_name == $::env(LINE_BUFFER_MACRO)" *]
    set_clock_latency -$::env(SRAM_CLOCK_ADVANCE) [get_pins -of_objects $macros -filter "name == A_CLK"]
}

# The clock of every register, by name. Timing names carry no escapes where the database's do, so
# database names are looked up with their backslashes taken out.
proc register_clocks {} {
    set clocks [dict create]
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -cells] {
            dict set clocks [get_full_name $cell] [get_name $clock]
        }
    }
    return $clocks
}
