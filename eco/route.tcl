# ECO: detailed routing of the nets that the patch touched

source flow/load.tcl
read_db $::env(ECO_RESULTS)/7_1_patch.odb
read_constraints propagated

set reports $::env(ECO_RESULTS)/reports
file mkdir $reports
detailed_route -output_drc $reports/7_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $::env(ECO_RESULTS)/7_2_route.odb

check_antennas -report_file $reports/7_2_route_antennas.rpt
