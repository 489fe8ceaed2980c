# Metal fill

source [file join [file dirname [info script]] load.tcl]
open_stage 5_3_eco propagated

density_fill -rules $::env(FILL_CONFIG)

# TopMetal2 belongs to the chip, so the platform's fill on it is taken out again.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach fill [[ord::get_db_block] getFills] {
    if {[$fill getTechLayer] == $top_metal2} {
        odb::dbFill_destroy $fill
    }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
