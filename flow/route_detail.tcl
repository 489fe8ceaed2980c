# Detailed routing

source [file join [file dirname [info script]] load.tcl]
open_stage 5_1_grt propagated

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $::env(RESULTS_DIR)/5_2_route.odb

check_antennas -report_file $reports/5_2_route_antennas.rpt
