# Scan flops in place of the plain ones

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The swap runs ahead of the power grid because the kit's own scan replacement fails once the grid is
# built. Each twin keeps the plain flop's name and nets. SCD stays open until the chains are stitched.

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $plain]] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped $plain
}

# check
dict for {plain count} $swapped {
    puts "scan swap: $count $plain to [dict get $::scan_twins $plain]"
}
set plain_left 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master_name]} {
        puts "scan swap: [$inst getName] ($master_name) has no scan twin"
        incr plain_left
    }
}
if {$plain_left > 0} {
    error "scan swap: $plain_left flops left without scan"
}

write_db $::env(RESULTS_DIR)/2_2_scan.odb
