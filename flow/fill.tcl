# Metal fill

source [file join [file dirname [info script]] load.tcl]
open_stage 5_2_route propagated

density_fill -rules $::env(FILL_CONFIG)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
